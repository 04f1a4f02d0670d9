`timescale 1ns/1ps

module irq_config_tb;
  localparam real PERIOD = `CLK_PERIOD_NS;
  localparam real DRIVE = 0.5 * PERIOD;
  localparam real STROBE = 0.9 * PERIOD;
  localparam int SPI_HALF = 6;
  localparam int PIN_CYCLES = 4;
  localparam int TIMEOUT = 12000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h04;
  localparam logic [6:0] ADDR_REV = 7'h30;
  localparam logic [6:0] ADDR_IRQ_CFG = 7'h31;
  localparam logic [15:0] ID = 16'hCA1D;
  localparam logic [15:0] RUN_REFUSED = 16'h0002;

  logic clk_in = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire [15:0] res_data;
  wire spi_miso, irq, bist_fail, adc_sclk, adc_fsync, res_valid, res_sof, res_clk;

  calendula dut (
    .clk_in      (clk_in),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .sample_tick (1'b0),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bist_fail   (bist_fail),
    .adc_data    (8'h00),
    .adc_sclk    (adc_sclk),
    .adc_fsync   (adc_fsync),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_clk     (res_clk)
  );

  logic clock_on = 1'b0;
  always #(PERIOD / 2) clk_in = clock_on && !clk_in;

  // Inputs change half a period after the clock edge, so that the routed SPI synchronizers
  // never see a setup or hold violation, which would make them unknown.
  logic next_rst_n = 1'b0;
  logic next_sck = 1'b0;
  logic next_cs_n = 1'b1;
  logic next_mosi = 1'b0;
  logic seen_miso;
  logic seen_irq;
  int cycle;

  task automatic tick(input int count);
    repeat (count) begin
      @(posedge clk_in);
      #(DRIVE);
      rst_n = next_rst_n;
      spi_sck = next_sck;
      spi_cs_n = next_cs_n;
      spi_mosi = next_mosi;
      #(STROBE - DRIVE);
      seen_miso = spi_miso;
      seen_irq = irq;
      cycle++;
    end
  endtask

  // spi_miso is strobed in the last cycle before each rising spi_sck
  task automatic transfer(input logic write, input logic [6:0] address, input logic [15:0] wdata,
                          output logic [15:0] rdata);
    logic [23:0] frame;
    frame = {write, address, wdata};
    rdata = 'x;
    next_cs_n = 1'b0;
    next_mosi = frame[23];
    tick(SPI_HALF);
    for (int index = 23; index >= 0; index--) begin
      next_mosi = frame[index];
      tick(SPI_HALF);
      if (index < 16) rdata[index] = seen_miso;
      next_sck = 1'b1;
      tick(SPI_HALF);
      next_sck = 1'b0;
    end
    tick(SPI_HALF);
    next_cs_n = 1'b1;
    next_mosi = 1'b0;
    tick(SPI_HALF);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  int checks;
  int failures;

  function automatic void report(input string name, input string text, input logic passed);
    checks++;
    if (!passed) failures++;
    $display("IRQ_CFG check %s: %s: %s", name, text, passed ? "PASS" : "FAIL");
  endfunction

  task automatic read_check(input string name, input string register, input logic [6:0] address,
                            input logic [15:0] expected, input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    transfer(1'b0, address, 16'h0000, data);
    report(name, $sformatf("%s read 0x%04h, expected 0x%04h under 0x%04h", register, data, expected, mask),
           !$isunknown(data & mask) && (data & mask) === (expected & mask));
  endtask

  // the level must hold, and be known, in every strobe of the window
  task automatic pin_check(input string name, input logic expected, input string setting);
    logic level;
    logic steady;
    tick(1);
    level = seen_irq;
    steady = !$isunknown(level);
    for (int k = 1; k < PIN_CYCLES; k++) begin
      tick(1);
      if (seen_irq !== level) steady = 1'b0;
    end
    report(name, $sformatf("irq is %b%s, expected %b (%s)", level, steady ? "" : " and not steady", expected,
                           setting), steady && level === expected);
  endtask

  logic [15:0] revision;

  initial begin
    if (!$value$plusargs("revision=%h", revision) || $isunknown(revision)) begin
      $display("IRQ_CFG ERROR no +revision value to compare with");
      $display("IRQ_CFG FAIL");
      $fatal(1);
    end

    // the netlist settles from its unknown start with the clock stopped
    #(16 * PERIOD);
    clock_on = 1'b1;

    // reset
    tick(16);
    next_rst_n = 1'b1;
    tick(16);

    // identification
    read_check("id", "ID", ADDR_ID, ID);
    read_check("rev", "REV", ADDR_REV, revision);
    read_check("cfg_reset", "IRQ_CFG", ADDR_IRQ_CFG, 16'h0000);
    pin_check("pin_reset", 1'b0, "IRQ_CFG 0 after reset, no interrupt");

    // active low, nothing pending
    write(ADDR_IRQ_CFG, 16'hFFFF);
    read_check("cfg_readback", "IRQ_CFG", ADDR_IRQ_CFG, 16'h0001);
    pin_check("pin_idle_low", 1'b1, "IRQ_CFG 1, no interrupt");
    write(ADDR_IRQ_CFG, 16'h0000);
    pin_check("pin_idle_high", 1'b0, "IRQ_CFG 0, no interrupt");

    // run refused, since tables valid is 0
    write(ADDR_IRQ_EN, RUN_REFUSED);
    write(ADDR_CTRL, 16'h0001);
    read_check("status_set", "STATUS", ADDR_STATUS, RUN_REFUSED, 16'h00FF);
    pin_check("pin_asserted_high", 1'b1, "IRQ_CFG 0, run refused enabled");
    write(ADDR_IRQ_CFG, 16'h0001);
    pin_check("pin_asserted_low", 1'b0, "IRQ_CFG 1, run refused enabled");

    // cleared
    write(ADDR_STATUS, RUN_REFUSED);
    read_check("status_clear", "STATUS", ADDR_STATUS, 16'h0000, 16'h00FF);
    pin_check("pin_cleared_low", 1'b1, "IRQ_CFG 1, interrupt cleared");
    write(ADDR_IRQ_CFG, 16'h0000);
    read_check("cfg_cleared", "IRQ_CFG", ADDR_IRQ_CFG, 16'h0000);
    pin_check("pin_cleared_high", 1'b0, "IRQ_CFG 0, interrupt cleared");

    // chip reset with the interrupt active low
    write(ADDR_IRQ_CFG, 16'h0001);
    pin_check("pin_before_reset", 1'b1, "IRQ_CFG 1, no interrupt");
    next_rst_n = 1'b0;
    tick(4);
    pin_check("pin_in_reset", 1'b0, "rst_n low");
    next_rst_n = 1'b1;
    tick(16);
    read_check("cfg_after_reset", "IRQ_CFG", ADDR_IRQ_CFG, 16'h0000);
    pin_check("pin_after_reset", 1'b0, "IRQ_CFG 0 after reset, no interrupt");

    $display("IRQ_CFG summary: %0d checks, %0d failed, %0d cycles", checks, failures, cycle);
    if (failures) begin
      $display("IRQ_CFG FAIL");
      $error("%0d of %0d checks failed", failures, checks);
    end else begin
      $display("IRQ_CFG PASS");
    end
    $finish;
  end

  // a run that hangs must not end as a silent finish
  initial begin
    #(TIMEOUT * PERIOD);
    $display("IRQ_CFG ERROR no result after %0d cycles", TIMEOUT);
    $display("IRQ_CFG FAIL");
    $fatal(1);
  end
endmodule

// The bond pads of the layout carry no logic, and the kit has no model of them.
module bondpad_70x70 (inout pad);
endmodule
