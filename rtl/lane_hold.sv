module lane_hold #(
  parameter int WIDTH = 1,
  parameter int STAGES = 0,
  parameter bit RESET = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           load,
  input  logic [WIDTH-1:0]               d,
  output logic [STAGES:0][WIDTH-1:0]     q
);

  // Every stage loads once a slot, so stage k holds a bin's value for the
  // T cycles after its k-th load. q[0] is the input itself.
  assign q[0] = d;

  if (STAGES > 0) begin : g_line
    logic load_clk;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (load_clk)
    );

    for (genvar k = 1; k <= STAGES; k++) begin : g_stage
      if (RESET) begin : g_reset
        always_ff @(posedge load_clk or negedge rst_n) begin
          if (!rst_n) begin
            q[k] <= '0;
          end else begin
            q[k] <= q[k-1];
          end
        end
      end else begin : g_plain
        always_ff @(posedge load_clk) begin
          q[k] <= q[k-1];
        end
      end
    end
  end

endmodule
