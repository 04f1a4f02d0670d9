`timescale 1ns/1ps

module bist_tb;
  localparam int MAX_STEPS = 64;
  localparam real PERIOD = `CLK_PERIOD_NS;
  localparam real DRIVE = 0.5 * PERIOD;
  localparam real STROBE = 0.9 * PERIOD;
  localparam int SPI_HALF = 6;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_RESET = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_WRITE = 8'd3;
  localparam logic [7:0] OP_READ = 8'd4;
  localparam logic [7:0] OP_RANGE = 8'd5;
  localparam logic [7:0] OP_POLL = 8'd6;
  localparam logic [7:0] OP_PIN = 8'd7;
  localparam logic [7:0] OP_SETTLE = 8'd8;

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

  // tester cycle: inputs change at DRIVE, outputs are strobed at STROBE
  logic next_rst_n = 1'b0;
  logic next_sck = 1'b0;
  logic next_cs_n = 1'b1;
  logic next_mosi = 1'b0;
  logic seen_miso;
  logic seen_irq;
  logic seen_fail;
  logic fail_at_select;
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
      seen_fail = bist_fail;
      cycle++;
    end
  endtask

  // SPI mode 0, one transaction of 24 bits with spi_cs_n high before and after
  task automatic transfer(input logic [23:0] frame, output logic [15:0] data);
    data = 'x;
    next_cs_n = 1'b0;
    next_mosi = frame[23];
    tick(1);
    fail_at_select = seen_fail;
    tick(SPI_HALF - 1);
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

  logic [127:0] steps [MAX_STEPS];
  string vectors;
  string fault_name = "none";
  int fault = -1;
  int errors;
  int checks;
  int bist_cycles = -1;
  int polls = -1;
  logic [15:0] flags = 'x;
  logic fail_pin = 1'bx;

  function automatic void fail(input int number, input string text);
    errors++;
    if (errors <= 20) $display("BIST ERROR step %0d: %s", number, text);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BIST ERROR no +vectors file");
      $fatal(1);
    end
    void'($value$plusargs("fault=%d", fault));
    for (int index = 0; index < MAX_STEPS; index++) steps[index] = 'x;
    $readmemh(vectors, steps);

    // forced fault on one macro's read data
    case (fault)
`include "faults.svh"
      -1: ;
      default: begin
        $display("BIST ERROR no fault %0d", fault);
        $fatal(1);
      end
    endcase
    $display("BIST run %s, fault %s", vectors, fault_name);

    for (int number = 1; number <= MAX_STEPS; number++) begin
      logic [127:0] step;
      logic [7:0] op;
      logic [6:0] address;
      logic [15:0] data;
      logic [15:0] mask;
      logic [15:0] wanted;
      logic [15:0] high;
      logic [15:0] count;
      logic [31:0] cycles;
      logic [15:0] value;
      int start;

      step = steps[number - 1];
      if ($isunknown(step)) begin
        $display("BIST ERROR step %0d is missing from %s", number, vectors);
        errors++;
        break;
      end
      {op, address, data, mask, wanted, high, count, cycles} = {step[127:120], step[118:112], step[111:0]};
      start = cycle;
      case (op)
        OP_END: break;

        // the netlist settles from its unknown start with the clock stopped
        OP_SETTLE: begin
          next_rst_n = 1'b0;
          rst_n = 1'b0;
          #(count * PERIOD);
          cycle += count;
          clock_on = 1'b1;
        end

        OP_RESET: begin
          next_rst_n = 1'b0;
          tick(count);
        end

        OP_IDLE: begin
          next_rst_n = 1'b1;
          tick(count);
        end

        OP_WRITE: transfer({1'b1, address, data}, value);

        OP_READ, OP_RANGE: begin
          transfer({1'b0, address, 16'h0000}, value);
          checks++;
          if (op == OP_READ && (value & mask) !== wanted)
            fail(number, $sformatf("register 0x%02h is 0x%04h, expected 0x%04h under mask 0x%04h", address, value,
                                   wanted, mask));
          if (op == OP_RANGE && !(value >= wanted && value <= high))
            fail(number, $sformatf("register 0x%02h is %0d, expected %0d to %0d", address, value, wanted, high));
          if (address == 7'h20) flags = value;
          if (address == 7'h21) bist_cycles = value;
          $display("BIST step %0d: read 0x%02h = 0x%04h", number, address, value);
        end

        OP_POLL: begin
          polls = 0;
          do begin
            transfer({1'b0, address, 16'h0000}, value);
            polls++;
            // a read that finds BIST not done began before done, and so did its first strobe
            if ((value & mask) !== wanted && fail_at_select !== 1'b0)
              fail(number, $sformatf("bist_fail is %b before BIST done", fail_at_select));
          end while ((value & mask) !== wanted && polls < count);
          checks++;
          if ((value & mask) !== wanted)
            fail(number, $sformatf("register 0x%02h is 0x%04h after %0d reads, expected 0x%04h under mask 0x%04h",
                                   address, value, polls, wanted, mask));
          $display("BIST step %0d: %0d reads of 0x%02h, last 0x%04h", number, polls, address, value);
        end

        OP_PIN: begin
          logic seen;
          tick(1);
          seen = address == 0 ? seen_fail : seen_irq;
          if (address == 0) fail_pin = seen;
          checks++;
          if (seen !== wanted[0])
            fail(number, $sformatf("pin %s is %b, expected %b", address == 0 ? "bist_fail" : "irq", seen,
                                   wanted[0]));
        end

        default: begin
          fail(number, $sformatf("unknown operation %0d", op));
          break;
        end
      endcase

      // a step of fixed length must take the cycles that the table gives
      if (op != OP_POLL && cycle - start != cycles)
        fail(number, $sformatf("took %0d cycles, the table gives %0d", cycle - start, cycles));
    end

    $display("BIST summary: fault %s, BIST_FAIL 0x%04h, bist_fail %b, BIST_CYCLES %0d, %0d status reads, %0d checks, %0d errors, %0d tester cycles",
             fault_name, flags, fail_pin, bist_cycles, polls, checks, errors, cycle);
    if (errors || checks == 0) begin
      $display("BIST FAIL");
      $error("bist sequence failed");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end
endmodule

// The bond pads of the layout carry no logic, and the kit has no model of them.
module bondpad_70x70 (inout pad);
endmodule
