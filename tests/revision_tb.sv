`timescale 1ns/1ps

module revision_tb;
  localparam real PERIOD = `CLK_PERIOD_NS;
  localparam real DRIVE = 0.5 * PERIOD;
  localparam real STROBE = 0.9 * PERIOD;
  localparam int SPI_HALF = 6;
  localparam int TIMEOUT = 4000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_REV = 7'h30;
  localparam logic [15:0] ID = 16'hCA1D;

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
      cycle++;
    end
  endtask

  // spi_miso is strobed in the last cycle before each rising spi_sck
  task automatic read(input logic [6:0] address, output logic [15:0] data);
    logic [23:0] frame;
    frame = {1'b0, address, 16'h0000};
    data = 'x;
    next_cs_n = 1'b0;
    next_mosi = frame[23];
    tick(SPI_HALF);
    for (int index = 23; index >= 0; index--) begin
      next_mosi = frame[index];
      tick(SPI_HALF);
      if (index < 16) data[index] = seen_miso;
      next_sck = 1'b1;
      tick(SPI_HALF);
      next_sck = 1'b0;
    end
    tick(SPI_HALF);
    next_cs_n = 1'b1;
    next_mosi = 1'b0;
    tick(SPI_HALF);
  endtask

  logic [15:0] expected;
  logic [15:0] id_value;
  logic [15:0] rev_value;
  int errors;

  function automatic void fail(input string text);
    errors++;
    $display("REVISION ERROR %s", text);
  endfunction

  initial begin
    if (!$value$plusargs("revision=%h", expected) || $isunknown(expected)) begin
      $display("REVISION ERROR no +revision value to compare with");
      $display("REVISION FAIL");
      $fatal(1);
    end

    // the netlist settles from its unknown start with the clock stopped
    #(16 * PERIOD);
    clock_on = 1'b1;

    // reset
    tick(16);
    next_rst_n = 1'b1;
    tick(16);

    read(ADDR_ID, id_value);
    $display("REVISION read 0x%02h = 0x%04h (ID)", ADDR_ID, id_value);
    read(ADDR_REV, rev_value);
    $display("REVISION read 0x%02h = 0x%04h (REV), expected 0x%04h", ADDR_REV, rev_value, expected);

    if ($isunknown(id_value)) fail($sformatf("ID has unknown bits: %b", id_value));
    else if (id_value !== ID) fail($sformatf("ID is 0x%04h, expected 0x%04h", id_value, ID));
    if ($isunknown(rev_value)) fail($sformatf("REV has unknown bits: %b", rev_value));
    else if (rev_value !== expected) fail($sformatf("REV is 0x%04h, expected 0x%04h", rev_value, expected));

    $display("REVISION summary: ID 0x%04h, REV 0x%04h, expected 0x%04h, %0d errors, %0d cycles", id_value, rev_value,
             expected, errors, cycle);
    if (errors) begin
      $display("REVISION FAIL");
      $error("revision read failed");
    end else begin
      $display("REVISION PASS");
    end
    $finish;
  end

  // a read that hangs must not end as a silent finish
  initial begin
    #(TIMEOUT * PERIOD);
    $display("REVISION ERROR no result after %0d cycles", TIMEOUT);
    $display("REVISION FAIL");
    $fatal(1);
  end
endmodule

// The bond pads of the layout carry no logic, and the kit has no model of them.
module bondpad_70x70 (inout pad);
endmodule
