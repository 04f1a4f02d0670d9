module reset_sync (
  input  logic clk,
  input  logic rst_n_pad,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_pad) begin
    if (!rst_n_pad) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan shift must never reset the chip, so test mode takes the pad directly
  assign rst_n = test_mode ? rst_n_pad : stages[1];

endmodule
