module lane_hold #(
  parameter int WIDTH = 1,
  parameter int STAGES = 0,
  parameter bit RESET = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           load,
  input  logic [WIDTH-1:0]               d,
  output logic [STAGES:0][WIDTH-1:0]     q
);

  // Every stage loads once a slot, so stage k holds a bin's value for the
  // T cycles after its k-th load. q[0] is the input itself.
  assign q[0] = d;

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    if (RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          q[k] <= '0;
        end else if (load) begin
          q[k] <= q[k-1];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          q[k] <= q[k-1];
        end
      end
    end
  end

endmodule
