`timescale 1ns/1ps

module reset_check_tb;

  logic        clk_in = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        sample_tick = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [7:0]  adc_data = '0;
  wire         spi_miso;
  wire         irq;
  wire         bist_fail;
  wire         adc_sclk;
  wire         adc_fsync;
  wire  [15:0] res_data;
  wire         res_valid;
  wire         res_sof;
  wire         res_clk;

  real half_ns = 4.3478;
  int  passed = 0;
  int  failed = 0;

  calendula dut (
    .clk_in      (clk_in),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .sample_tick (sample_tick),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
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

  always #(half_ns) clk_in = ~clk_in;

  // unknown bits on the control outputs
  function automatic string unknown_pins();
    string text = "";
    if ($isunknown(adc_sclk)) text = {text, " adc_sclk"};
    if ($isunknown(adc_fsync)) text = {text, " adc_fsync"};
    if ($isunknown(res_valid)) text = {text, " res_valid"};
    if ($isunknown(res_sof)) text = {text, " res_sof"};
    if ($isunknown(res_clk)) text = {text, " res_clk"};
    if ($isunknown(spi_miso)) text = {text, " spi_miso"};
    if ($isunknown(irq)) text = {text, " irq"};
    if ($isunknown(bist_fail)) text = {text, " bist_fail"};
    if ($isunknown(res_data)) text = {text, $sformatf(" res_data=%b", res_data)};
    return text;
  endfunction

  task automatic check_outputs(input string step, input int cycles);
    string bad = "";
    repeat (cycles) begin
      @(negedge clk_in);
      if (bad == "")
        bad = unknown_pins();
    end
    if (bad == "") begin
      passed++;
      $display("PASS %s", step);
    end else begin
      failed++;
      $display("FAIL %s: unknown at %0.1f ns:%s", step, $realtime, bad);
    end
  endtask

  task automatic pulse_reset(input int low_cycles);
    @(posedge clk_in);
    #1.0;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk_in);
    #1.0;
    rst_n = 1'b1;
  endtask

  // lane reset during shift
  logic watching = 1'b0;
  int   reset_hits = 0;

  always @(dut.u_lane0.rst_n or dut.u_lane1.rst_n or posedge clk_in) begin
    if (watching && (dut.u_lane0.rst_n !== 1'b1 || dut.u_lane1.rst_n !== 1'b1)) begin
      if (reset_hits == 0)
        $display("lane reset inputs %b %b at %0.1f ns during shift", dut.u_lane0.rst_n, dut.u_lane1.rst_n, $realtime);
      reset_hits++;
    end
  end

  initial begin
    // power-up reset, with every register unknown
    repeat (6) @(posedge clk_in);
    #1.0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk_in);
    check_outputs("function mode, after power-up reset", 40);

    pulse_reset(4);
    repeat (3) @(posedge clk_in);
    check_outputs("function mode, after a second reset", 40);

    // test mode bypasses the synchronizer
    test_mode = 1'b1;
    pulse_reset(4);
    check_outputs("test mode, after reset", 40);

    // shift at 25 MHz with rst_n held high
    half_ns = 20.0;
    @(negedge clk_in);
    scan_en = 1'b1;
    watching = 1'b1;
    repeat (400) begin
      @(negedge clk_in);
      adc_data = 8'($urandom);
    end
`ifdef RESET_CHECK_SHIFT_RESET
    rst_n = 1'b0;
    repeat (2) @(negedge clk_in);
    rst_n = 1'b1;
`endif
    repeat (20) @(negedge clk_in);
    watching = 1'b0;
    if (reset_hits == 0) begin
      passed++;
      $display("PASS lane reset inactive through 420 shift cycles");
    end else begin
      failed++;
      $display("FAIL lane reset active or unknown in %0d checks during shift", reset_hits);
    end
    scan_en = 1'b0;
    adc_data = '0;

    // back to function mode from test mode
    half_ns = 4.3478;
    test_mode = 1'b0;
    pulse_reset(4);
    repeat (3) @(posedge clk_in);
    check_outputs("function mode, after leaving test mode", 40);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset check failed");
    $finish;
  end

endmodule
