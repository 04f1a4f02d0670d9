module lane_bist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,

  output logic             macro_bist_en,
  output logic             macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [8:0]       macro_bist_addr,
  output logic             macro_bist_data,
  output logic             function_block,

  input  logic [3:0][63:0] word_dout,
  input  logic [31:0]      rot_dout,

  output logic             bist_ready,
  output logic [4:0]       bist_fail
);

  logic [3:0] enable_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_line <= '0;
    end else begin
      enable_line <= {enable_line[2:0], bist_en};
    end
  end

  // macro mode two cycles after the request, commands two cycles after that
  assign macro_bist_en = enable_line[2];
  assign function_block = bist_en || (enable_line != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
      macro_bist_addr <= '0;
      macro_bist_data <= 1'b0;
    end else begin
      bist_ready <= bist_en && enable_line[3];
      macro_bist_men <= bist_men && bist_en && enable_line[3];
      macro_bist_wen <= bist_wen;
      macro_bist_ren <= bist_ren;
      macro_bist_addr <= bist_addr;
      macro_bist_data <= bist_data;
    end
  end

  // compare one cycle after the read data is caught
  logic [2:0] compare_line;
  logic [2:0] expect_line;
  logic [4:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_line <= '0;
      expect_line <= '0;
    end else begin
      compare_line <= {compare_line[1:0], bist_cmp && macro_bist_en};
      expect_line <= {expect_line[1:0], bist_data};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_word_compare
    assign mismatch[m] = (word_dout[m] != {64{expect_line[2]}});
  end
  assign mismatch[4] = (rot_dout != {32{expect_line[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (enable_line[0] && !enable_line[1]) begin
      bist_fail <= '0;
    end else if (compare_line[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
