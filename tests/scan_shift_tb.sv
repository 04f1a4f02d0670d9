`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int DEPTH = 8192;
  localparam real PERIOD = 40.0;

  logic clk_in = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] adc_data = '0;

  wire [15:0] res_data;
  wire spi_miso, irq, bist_fail, adc_sclk, adc_fsync, res_valid, res_sof, res_clk;

  calendula dut (
    .clk_in      (clk_in),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .sample_tick (1'b0),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bist_fail   (bist_fail),
    .adc_data    (adc_data),
    .adc_sclk    (adc_sclk),
    .adc_fsync   (adc_fsync),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_clk     (res_clk)
  );

  always #(PERIOD / 2) clk_in = ~clk_in;

  int length [CHAINS];
  bit stream [CHAINS][DEPTH];
  int longest;
  int cycles;
  int compared;
  int mismatches;
  int unknown;
  int resets;
  int seed;

  // lane reset through the shift
  always @(clk_in or dut.u_lane0.rst_n or dut.u_lane1.rst_n) begin
    if ($time > 0 && (dut.u_lane0.rst_n !== 1'b1 || dut.u_lane1.rst_n !== 1'b1)) begin
      resets++;
      if (resets <= 5)
        $display("SCAN ERROR lane reset at %0t ns: u_lane0 %b, u_lane1 %b", $time, dut.u_lane0.rst_n,
                 dut.u_lane1.rst_n);
    end
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (3 * longest > DEPTH) begin
      $display("SCAN ERROR chains of %0d flops exceed the bench depth", longest);
      $fatal(1);
    end

    // a flush pattern fills every chain, then a random pattern follows it through
    cycles = 3 * longest;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < longest) stream[chain][bit_index] = (bit_index / 2) % 2;
        else stream[chain][bit_index] = $urandom() % 2;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) adc_data[chain] = stream[chain][cycle];
      @(posedge clk_in);
      @(negedge clk_in);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain] + 1;
        if (first < 0) continue;
        compared++;
        if (res_data[chain] !== 1'b0 && res_data[chain] !== 1'b1) begin
          unknown++;
          if (unknown <= 10)
            $display("SCAN ERROR chain %0d bit %0d is %b", chain, first, res_data[chain]);
        end else if (res_data[chain] !== stream[chain][first]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("SCAN ERROR chain %0d bit %0d (%s) is %b, %b shifted in", chain, first,
                     first < longest ? "flush" : "random", res_data[chain], stream[chain][first]);
        end
      end
    end

    $display("SCAN shifted %0d cycles, compared %0d bits: %0d mismatches, %0d unknown, %0d lane reset samples",
             cycles, compared, mismatches, unknown, resets);
    if (mismatches || unknown || resets || compared == 0) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule

// The bond pads of the layout carry no logic, and the kit has no model of them.
module bondpad_70x70 (inout pad);
endmodule
