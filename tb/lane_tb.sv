`timescale 1ns/1ps

module lane_tb;

  real         period_ns;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_start = 1'b0;
  logic        smp_output = 1'b0;
  logic [23:0] smp_sample = '0;
  logic        phs_credit = 1'b0;
  logic        cfg_run = 1'b0;
  logic        cfg_clear = 1'b0;
  logic        cfg_rot_half = 1'b0;
  logic [63:0] cfg_noise = {4{16'h0100}};
  logic [15:0] cfg_p0 = 16'h0100;
  logic [15:0] cfg_qn = 16'h0010;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [2:0]  host_sel = '0;
  logic [8:0]  host_addr = '0;
  logic [63:0] host_wdata = '0;
  logic [63:0] host_wmask = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;

  wire  [3:0]  scan_out;
  wire  [3:0]  smp_channel;
  wire         smp_done;
  wire         phs_valid;
  wire         phs_first;
  wire  [47:0] phs_data;
  wire         host_ack;
  wire  [63:0] host_rdata;
  wire         bist_ready;
  wire  [4:0]  bist_fail;
  wire         stat_busy;
  wire         stat_clear_done;
  wire         stat_idle;
  wire  [15:0] stat_valid;
  wire         stat_rot_half;

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  tracker_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .smp_start      (smp_start),
    .smp_output     (smp_output),
    .smp_channel    (smp_channel),
    .smp_sample     (smp_sample),
    .smp_done       (smp_done),
    .phs_valid      (phs_valid),
    .phs_first      (phs_first),
    .phs_data       (phs_data),
    .phs_credit     (phs_credit),
    .cfg_run        (cfg_run),
    .cfg_clear      (cfg_clear),
    .cfg_rot_half   (cfg_rot_half),
    .cfg_noise      (cfg_noise),
    .cfg_p0         (cfg_p0),
    .cfg_qn         (cfg_qn),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wmask     (host_wmask),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_ready     (bist_ready),
    .bist_fail      (bist_fail),
    .stat_busy      (stat_busy),
    .stat_clear_done(stat_clear_done),
    .stat_idle      (stat_idle),
    .stat_valid     (stat_valid),
    .stat_rot_half  (stat_rot_half)
  );

  // clock
  initial begin
    period_ns = 8.6956;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // watchdog
  initial begin
    #(2.0e6);
    $display("BENCH ERROR watchdog: run %s stuck at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    if (errors < 20)
      $display("BENCH ERROR run %s cycle %0d: %s", test_name, cycle, message);
    errors++;
  endtask

  // inputs change away from the rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // host window
  task automatic host_access(input logic write, input logic [2:0] sel, input logic [8:0] addr,
                             input logic [63:0] data, input logic [63:0] mask, output logic [63:0] read);
    int waited;
    host_req = 1'b1;
    host_write = write;
    host_sel = sel;
    host_addr = addr;
    host_wdata = data;
    host_wmask = mask;
    waited = 0;
    do begin
      step();
      waited++;
    end while (host_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000)
      fail($sformatf("no host_ack for macro %0d address %03h", sel, addr));
    read = host_rdata;
    host_req = 1'b0;
    step(4);
  endtask

  // bist mode and one command at a time; bist_en is first sampled by the edge after it is
  // driven, A_BIST_EN follows two cycles later and bist_ready two cycles after that
  task automatic enter_bist();
    bist_en = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      step();
      if (bist_ready === 1'b1) begin
        if (k != 5)
          fail($sformatf("bist_ready rose %0d edges after bist_en was driven, expected 5", k));
        return;
      end
    end
    fail("bist_ready did not rise");
  endtask

  task automatic leave_bist();
    bist_en = 1'b0;
    step();
    if (bist_ready !== 1'b0)
      fail("bist_ready still set after bist_en fell");
    step(4);
  endtask

  task automatic bist_command(input logic write, input logic [8:0] addr, input logic data, input logic compare);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = addr;
    bist_data = data;
    bist_cmp = compare;
    step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_cmp = 1'b0;
    step(6);
  endtask

  task automatic expect_flags(input logic [4:0] flags, input string when);
    if (bist_fail !== flags)
      fail($sformatf("bist_fail is %05b %s, expected %05b", bist_fail, when, flags));
  endtask

  // every flag on its own: BIST writes 0 to one word of all five macros, the window sets
  // that word of macro m to ones, and a compared BIST read expecting 0 must fail macro m alone
  task automatic run_flags();
    logic [63:0] read;
    for (int m = 0; m < 5; m++) begin
      logic [8:0] addr;
      addr = 9'(37 * m + 5);
      enter_bist();
      expect_flags('0, "after bist_en rose");
      bist_command(1'b1, addr, 1'b0, 1'b0);
      bist_command(1'b0, addr, 1'b0, 1'b1);
      expect_flags('0, "after a matching read");
      leave_bist();
      host_access(1'b1, 3'(m), addr, '1, '1, read);
      enter_bist();
      expect_flags('0, "after bist_en rose again");
      bist_command(1'b0, addr, 1'b0, 1'b0);
      expect_flags('0, "after a read without compare");
      bist_command(1'b0, addr, 1'b0, 1'b1);
      expect_flags(5'(1 << m), $sformatf("after a read of a word that differs in macro %0d", m));
      bist_command(1'b0, addr, 1'b1, 1'b1);
      expect_flags(5'b11111, "after a read expecting ones");
      leave_bist();
      expect_flags(5'b11111, "after bist_en fell");
    end
    enter_bist();
    expect_flags('0, "after the last bist_en rise");
    leave_bist();
  endtask

  // stat_idle is 0 from the cycle after a clear or a pass is taken to its end
  task automatic run_idle();
    int count;
    int done_at;
    if (stat_idle !== 1'b1)
      fail("stat_idle not set before the clear");
    cfg_clear = 1'b1;
    step();
    cfg_clear = 1'b0;
    count = 0;
    done_at = -1;
    for (int k = 1; k <= 600 && done_at < 0; k++) begin
      step();
      if (stat_clear_done === 1'b1)
        done_at = k;
      else if (k >= 4 && stat_idle !== 1'b0)
        count++;
    end
    if (done_at < 512 || done_at > 520)
      fail($sformatf("stat_clear_done came %0d cycles after cfg_clear", done_at));
    if (count > 0)
      fail($sformatf("stat_idle set in %0d cycles of the clear", count));
    step(2);
    if (stat_idle !== 1'b1)
      fail("stat_idle not set after the clear");
    if (stat_valid !== 16'hffff)
      fail($sformatf("stat_valid is %04h after the clear", stat_valid));

    cfg_run = 1'b1;
    smp_start = 1'b1;
    step();
    smp_start = 1'b0;
    count = 0;
    done_at = -1;
    for (int k = 1; k <= 6000 && done_at < 0; k++) begin
      step();
      if (smp_done === 1'b1)
        done_at = k;
      else if (k >= 4 && (stat_idle !== 1'b0 || stat_busy !== 1'b1))
        count++;
    end
    if (done_at < 0)
      fail("no smp_done within 6000 cycles of smp_start");
    if (count > 0)
      fail($sformatf("stat_idle set or stat_busy clear in %0d cycles of the pass", count));
    cfg_run = 1'b0;
    step(2);
    if (stat_idle !== 1'b1 || stat_busy !== 1'b0)
      fail("stat_idle or stat_busy wrong after the pass");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lane";
    step(5);
    rst_n = 1'b1;
    step(5);
    if (stat_idle !== 1'b1 || bist_fail !== '0 || bist_ready !== 1'b0 || stat_busy !== 1'b0 || stat_valid !== '0)
      fail("status outputs wrong after reset");
    run_flags();
    run_idle();
    $display("run %s: %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
