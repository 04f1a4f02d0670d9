module mult_25x20 (
  input  logic               clk,
  input  logic signed [24:0] a,
  input  logic signed [19:0] b,
  output logic signed [44:0] product
);

  logic signed [24:0] a_q;
  logic signed [19:0] b_q;
  logic signed [35:0] low_q;
  logic signed [34:0] high_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // partial products of the low (unsigned) and high (signed) halves of b
  always_ff @(posedge clk) begin
    low_q <= a_q * $signed({1'b0, b_q[9:0]});
    high_q <= a_q * $signed(b_q[19:10]);
  end

  always_ff @(posedge clk) begin
    product <= (45'(high_q) <<< 10) + 45'(low_q);
  end

endmodule
