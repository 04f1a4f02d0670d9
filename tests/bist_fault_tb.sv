`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h04;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h20;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h21;

  localparam logic [15:0] BIST_START = 16'h0002;
  localparam logic [15:0] BIST_DONE = 16'h0040;
  localparam logic [15:0] BIST_RUNNING = 16'h0400;
  localparam int MOST_POLLS = 40;

  real         period_ns;
  logic        clk_in;
  logic        rst_n;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         bist_fail;
  wire         adc_sclk;
  wire         adc_fsync;
  wire  [15:0] res_data;
  wire         res_valid;
  wire         res_sof;
  wire         res_clk;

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

  spi_host u_spi (
    .clk      (clk_in),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clock
  initial begin
    period_ns = 8.6956;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_in = 1'b0;
    forever #(period_ns / 2.0) clk_in = ~clk_in;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 500.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH ERROR watchdog: no verdict after %0.1f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20)
      $display("BENCH ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    errors++;
  endtask

  // fault
  string fault_macro;
  int    fault_bit;
  logic  fault_level;
  int    fault_flag = -1;
  logic  fault_on = 1'b0;
  int    fault_sites = 0;

  function automatic int flag_of(input string name);
    string macros [5] = '{"u_state0", "u_state1", "u_cov0", "u_cov1", "u_rot"};
    for (int lane = 0; lane < 2; lane++)
      for (int macro = 0; macro < 5; macro++)
        if (name == $sformatf("u_lane%0d.%s", lane, macros[macro]))
          return 5 * lane + macro;
    return -1;
  endfunction

  // bist_fail pin, sampled mid-cycle
  realtime pin_times [$];
  logic    pin_levels [$];

  always @(negedge clk_in) begin
    if (pin_levels.size() == 0 || bist_fail !== pin_levels[$]) begin
      pin_times.push_back($realtime);
      pin_levels.push_back(bist_fail);
    end
  end

  task automatic pin_check(input string what, input realtime from, input realtime to, input logic level);
    logic    at_from;
    realtime change;
    at_from = 1'bx;
    change = -1.0;
    foreach (pin_times[k]) begin
      if (pin_times[k] <= from)
        at_from = pin_levels[k];
      else if (pin_times[k] <= to && change < 0.0)
        change = pin_times[k];
    end
    if (at_from !== level)
      fail($sformatf("bist_fail is %b at %0.3f us, expected %b %s", at_from, from / 1000.0, level, what));
    else if (change >= 0.0)
      fail($sformatf("bist_fail changes at %0.3f us, expected %b %s until %0.3f us", change / 1000.0, level, what,
                     to / 1000.0));
  endtask

  // clk edges, and the first rise of irq after each BIST start
  realtime edge_times [$];
  realtime irq_rise = -1.0;

  always @(posedge clk_in)
    edge_times.push_back($realtime);

  always @(posedge irq)
    if (irq_rise < 0.0)
      irq_rise = $realtime;

  // the index of the first clk edge after a time, and of the last one at or before it
  function automatic int edge_after(input realtime t);
    foreach (edge_times[k])
      if (edge_times[k] > t)
        return k;
    return -1;
  endfunction

  function automatic int edge_at(input realtime t);
    int found = -1;
    foreach (edge_times[k])
      if (edge_times[k] <= t)
        found = k;
    return found;
  endfunction

  // spi access
  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] returned;
    u_spi.transfer({1'b1, address, data}, 1'b0, returned);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.transfer({1'b0, address, 16'h0000}, 1'b0, data);
  endtask

  task automatic read_check(input string name, input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%04h, expected 0x%04h under 0x%04h", name, data, expected, mask));
  endtask

  // one BIST run from the start write to the reads after done
  realtime start_rise;
  realtime start_end;
  realtime last_busy_rise;
  realtime done_rise;
  realtime done_end;
  int      cycles;

  task automatic run_bist(input string name, input logic [9:0] expected_flags);
    logic [15:0] data;
    int          polls;
    int          lower;
    int          upper;

    irq_rise = -1.0;
    spi_write(ADDR_CMD, BIST_START);
    start_rise = u_spi.last_rise;
    start_end = $realtime;
    read_check({name, " STATUS after the start"}, ADDR_STATUS, BIST_RUNNING, BIST_RUNNING | BIST_DONE);

    last_busy_rise = start_rise;
    done_rise = -1.0;
    polls = 0;
    while (done_rise < 0.0 && polls < MOST_POLLS) begin
      spi_read(ADDR_STATUS, data);
      polls++;
      if (data & BIST_DONE)
        done_rise = u_spi.address_rise;
      else
        last_busy_rise = u_spi.address_rise;
    end
    done_end = $realtime;
    if (done_rise < 0.0) begin
      fail($sformatf("%s: BIST done not set after %0d STATUS reads", name, polls));
      return;
    end

    read_check({name, " STATUS after done"}, ADDR_STATUS, BIST_DONE);
    read_check({name, " BIST_FAIL"}, ADDR_BIST_FAIL, {6'd0, expected_flags});

    // the write takes effect 3 edges after its last rise, and a read samples 3 edges after its eighth
    spi_read(ADDR_BIST_CYCLES, data);
    cycles = int'(data);
    lower = int'((last_busy_rise - start_rise) / period_ns) - 1;
    upper = int'((done_rise - start_rise) / period_ns) + 1;
    if (cycles < 5120 || cycles > 6000 || cycles < lower || cycles > upper)
      fail($sformatf("%s: BIST_CYCLES %0d, expected 5120 to 6000 and %0d to %0d by the bench's count", name,
                     cycles, lower, upper));
    $display("%s: BIST done at the %0dth STATUS read, BIST_CYCLES %0d", name, polls, cycles);

    // exact count (interface manual, sections SPI and Run, clear and BIST): the write takes effect at edge 3
    // of its 24th bit, edge 0 being the first clk edge after that bit's spi_sck rise (edge W); BIST done is
    // set at edge D, and irq, with IRQ_EN[6] set, rises one edge later, at D + 1; BIST_CYCLES must be D - W.
    // The host's edges sit a quarter period after a clk edge, so W is exact, and irq is taken to change
    // within one period of its edge.
    begin
      int write_edge;
      int irq_edge;
      write_edge = edge_after(start_rise) + 3;
      irq_edge = edge_at(irq_rise);
      if (irq_rise < 0.0 || write_edge < 3)
        fail($sformatf("%s: no irq rise after the BIST start, or no clk edge after the write", name));
      else if (cycles != irq_edge - 1 - write_edge)
        fail($sformatf("%s: BIST_CYCLES %0d, but BIST done is set %0d edges after the start write takes effect",
                       name, cycles, irq_edge - 1 - write_edge));
      else
        $display("%s: BIST done set %0d edges after the start write took effect, as BIST_CYCLES reads", name,
                 cycles);
    end
  endtask

  initial begin
    logic [15:0] id;
    int          fault_cycles;
    realtime     fault_done_end;

    rst_n = 1'b0;
    if (!$value$plusargs("fault=%s", fault_macro))
      fault_macro = "u_lane1.u_cov1";
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 33;
    if (!$value$plusargs("stuck=%b", fault_level))
      fault_level = 1'b1;
    fault_flag = flag_of(fault_macro);
    if (fault_flag < 0 || fault_bit < 0 || fault_bit > (fault_flag % 5 == 4 ? 31 : 63)) begin
      $display("BENCH ERROR no macro %s with a read data bit %0d", fault_macro, fault_bit);
      $display("BENCH FAIL");
      $finish;
    end

    // every spi_sck and spi_cs_n edge a quarter period after a clk edge, each half bit 7 periods long
    u_spi.setup_clocked(7, period_ns / 4.0);
    repeat (10) @(posedge clk_in);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    repeat (10) @(posedge clk_in);
    if (fault_sites != 1)
      fail($sformatf("the fault on %s is held in %0d macros", fault_macro, fault_sites));

    spi_read(ADDR_ID, id);
    if (id !== 16'hCA1D)
      fail($sformatf("ID reads 0x%04h", id));
    read_check("STATUS after reset", ADDR_STATUS, 16'h0000);
    spi_write(ADDR_IRQ_EN, BIST_DONE);
    if (irq !== 1'b0)
      fail($sformatf("irq is %b with IRQ_EN 0x0040 and STATUS 0", irq));
    pin_check("after reset", 20.0 * period_ns, $realtime, 1'b0);

    // run with the fault
    fault_on = 1'b1;
    run_bist("fault run", 10'(1) << fault_flag);
    fault_on = 1'b0;
    fault_cycles = cycles;
    fault_done_end = done_end;
    pin_check("before done", start_rise, last_busy_rise, 1'b0);
    spi_write(ADDR_STATUS, BIST_DONE);
    read_check("STATUS after clearing BIST done", ADDR_STATUS, 16'h0000);

    // good run
    run_bist("good run", 10'd0);
    pin_check("once done", fault_done_end, start_rise, 1'b1);
    pin_check("after the second start", start_end, $realtime, 1'b0);
    if (cycles != fault_cycles)
      fail($sformatf("BIST_CYCLES %0d in the good run, %0d with the fault", cycles, fault_cycles));
    read_check("STATUS at the end", ADDR_STATUS, BIST_DONE);

    $display("fault %s bit %0d stuck at %b, BIST_FAIL bit %0d: %0d errors", fault_macro, fault_bit, fault_level,
             fault_flag, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// The sign-off's mutants check runs this bench on a flat netlist, where dut.u_lane1.u_cov1 is no path,
// so the fault is bound into every macro's model and acts in the one whose instance path holds the name.
module read_fault #(parameter int WIDTH = 64);
  string place;
  string wanted;
  logic  chosen = 1'b0;

  initial begin
    wait (bist_fault_tb.fault_flag >= 0);
    place = $sformatf("%m");
    wanted = {bist_fault_tb.fault_macro, ".u_macro"};
    for (int at = 0; at + wanted.len() <= place.len(); at++)
      if (place.substr(at, at + wanted.len() - 1) == wanted)
        chosen = 1'b1;
    if (chosen)
      bist_fault_tb.fault_sites++;
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    always @(bist_fault_tb.fault_on) begin
      if (chosen && b == bist_fault_tb.fault_bit) begin
        if (!bist_fault_tb.fault_on)
          release SRAM_1P_behavioral_bm_bist.A_DOUT[b];
        else if (bist_fault_tb.fault_level)
          force SRAM_1P_behavioral_bm_bist.A_DOUT[b] = 1'b1;
        else
          force SRAM_1P_behavioral_bm_bist.A_DOUT[b] = 1'b0;
      end
    end
  end
endmodule

bind SRAM_1P_behavioral_bm_bist read_fault #(.WIDTH(P_DATA_WIDTH)) u_read_fault ();
