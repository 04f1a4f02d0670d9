`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int DEPTH = 8192;
  localparam real PERIOD = 40.0;
  localparam int SETTLE = 8;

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

  // the netlist settles from its unknown start before the clock runs
  logic clock_on = 1'b0;
  initial #(SETTLE * PERIOD) clock_on = 1'b1;
  always #(PERIOD / 2) clk_in = clock_on && !clk_in;

  int traced [CHAINS];
  int measured [CHAINS];
  bit stream [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  int cycles;
  int flush;
  int errors;
  int compared;
  int resets;
  int seed;

  // lane reset through the shift
  always @(clk_in or dut.u_lane0.rst_n or dut.u_lane1.rst_n) begin
    if (clock_on && (dut.u_lane0.rst_n !== 1'b1 || dut.u_lane1.rst_n !== 1'b1)) begin
      resets++;
      if (resets <= 5)
        $display("SCAN ERROR lane reset at %0t: u_lane0 %b, u_lane1 %b", $realtime, dut.u_lane0.rst_n,
                 dut.u_lane1.rst_n);
    end
  end

  // the shortest delay from adc_data[chain] to res_data[chain] that reproduces every bit shifted in
  function automatic int delay_of(input int chain);
    for (int length = 1; length <= cycles / 2; length++) begin
      bit same = 1'b1;
      for (int cycle = length - 1; cycle < cycles && same; cycle++)
        same = seen[chain][cycle] === logic'(stream[chain][cycle - length + 1]);
      if (same) return length;
    end
    return 0;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shift=%d", cycles)) cycles = 4500;
    if (cycles > DEPTH || cycles < 64) begin
      $display("SCAN ERROR %0d shift cycles, the bench takes 64 to %0d", cycles, DEPTH);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced[chain])) traced[chain] = 0;

    // a flush pattern 0011 fills the first third, pseudo-random bits follow it through
    flush = cycles / 3;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = cycle < flush ? (cycle / 2) % 2 : $urandom() % 2;

    // inputs change and outputs are strobed at the falling edge, half a period from the shift edge
    wait (clock_on);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) adc_data[chain] = stream[chain][cycle];
      @(posedge clk_in);
      @(negedge clk_in);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = res_data[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int flush_bits = 0;
      measured[chain] = delay_of(chain);
      if (measured[chain] > 0) begin
        compared += cycles - measured[chain] + 1;
        flush_bits = flush;
      end else if (traced[chain] > 0) begin
        for (int cycle = traced[chain] - 1; cycle < cycles; cycle++) begin
          int first = cycle - traced[chain] + 1;
          if (seen[chain][cycle] !== logic'(stream[chain][first])) begin
            mismatches++;
            if (mismatches <= 5)
              $display("SCAN ERROR chain %0d bit %0d (%s) is %b, %b shifted in", chain, first,
                       first < flush ? "flush" : "random", seen[chain][cycle], stream[chain][first]);
          end
        end
      end
      $display("SCAN chain %0d: adc_data[%0d] to res_data[%0d], traced %0d flops, shifted %0d, %0d flush bits",
               chain, chain, chain, traced[chain], measured[chain], flush_bits);
      if (measured[chain] == 0) begin
        errors++;
        $display("SCAN ERROR chain %0d does not return what was shifted in at any length up to %0d%s", chain,
                 cycles / 2, traced[chain] > 0 ? $sformatf(", %0d mismatches at its traced length", mismatches) : "");
      end else if (traced[chain] == 0) begin
        errors++;
        $display("SCAN ERROR chain %0d has no traced length to compare with", chain);
      end else if (measured[chain] != traced[chain]) begin
        errors++;
        $display("SCAN ERROR chain %0d shifts through %0d flops, the netlist has %0d", chain, measured[chain],
                 traced[chain]);
      end
    end

    $display("SCAN shifted %0d cycles, compared %0d bits, %0d lane reset samples, %0d errors", cycles, compared,
             resets, errors);
    if (errors || resets || compared == 0) begin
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
