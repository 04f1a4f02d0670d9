// The 100 fs precision keeps the clock at 8.6956 ns. At 1 ps it would be rounded to 8.696 ns.
`timescale 1ns/100fs

module lane_idle_tb;

  real    period_ns;
  string  mode;
  string  vcd_file;
  int     settle_cycles;
  int     window_cycles;
  int     errors = 0;
  int     edge_count = 0;
  realtime window_start;
  realtime window_end;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clear = 1'b0;
  logic [63:0] cfg_noise = 64'h0180_0140_0120_0100;
  logic [15:0] cfg_p0 = 16'h0100;
  logic [15:0] cfg_qn = 16'h0010;
  logic        window_mark = 1'b0;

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

  tracker_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .smp_start      (1'b0),
    .smp_output     (1'b0),
    .smp_channel    (smp_channel),
    .smp_sample     (24'h0),
    .smp_done       (smp_done),
    .phs_valid      (phs_valid),
    .phs_first      (phs_first),
    .phs_data       (phs_data),
    .phs_credit     (1'b0),
    .cfg_run        (1'b0),
    .cfg_clear      (cfg_clear),
    .cfg_rot_half   (1'b0),
    .cfg_noise      (cfg_noise),
    .cfg_p0         (cfg_p0),
    .cfg_qn         (cfg_qn),
    .host_req       (1'b0),
    .host_write     (1'b0),
    .host_sel       (3'd0),
    .host_addr      (9'd0),
    .host_wdata     (64'd0),
    .host_wmask     (64'd0),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'd0),
    .bist_data      (1'b0),
    .bist_cmp       (1'b0),
    .bist_ready     (bist_ready),
    .bist_fail      (bist_fail),
    .stat_busy      (stat_busy),
    .stat_clear_done(stat_clear_done),
    .stat_idle      (stat_idle),
    .stat_valid     (stat_valid),
    .stat_rot_half  (stat_rot_half)
  );

  initial begin
    period_ns = 8.6956;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count++;

  task automatic fail(input string message);
    if (errors < 20)
      $display("IDLE ERROR edge %0d: %s", edge_count, message);
    errors++;
  endtask

  // inputs change a quarter period after the rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // idle outputs, checked a quarter period before each rising edge
  task automatic check_idle(input logic [15:0] valid);
    if (stat_idle !== 1'b1 || stat_busy !== 1'b0 || smp_done !== 1'b0 || stat_clear_done !== 1'b0)
      fail($sformatf("status idle %b busy %b done %b clear done %b", stat_idle, stat_busy, smp_done,
                     stat_clear_done));
    if (host_ack !== 1'b0 || phs_valid !== 1'b0 || bist_ready !== 1'b0 || bist_fail !== '0)
      fail($sformatf("host_ack %b phs_valid %b bist_ready %b bist_fail %b", host_ack, phs_valid, bist_ready,
                     bist_fail));
    if (stat_valid !== valid)
      fail($sformatf("stat_valid %04h, expected %04h", stat_valid, valid));
  endtask

  initial begin
    logic [15:0] valid;

    mode = "reset";
    vcd_file = "idle.vcd";
    settle_cycles = 200;
    window_cycles = 2000;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("cycles=%d", window_cycles));
    if (mode != "reset" && mode != "clear") begin
      $display("IDLE ERROR unknown mode %s, expected reset or clear", mode);
      $display("IDLE FAIL");
      $finish;
    end

    step(5);
    rst_n = 1'b1;
    step(2);
    valid = '0;

    // clear mode: one clear, so that the tables and kept values hold the configuration
    if (mode == "clear") begin
      cfg_clear = 1'b1;
      step();
      cfg_clear = 1'b0;
      fork
        begin
          @(posedge stat_clear_done);
          step(2);
        end
        begin
          step(1000);
          fail("no stat_clear_done within 1000 cycles of cfg_clear");
        end
      join_any
      disable fork;
      valid = '1;
    end

    step(settle_cycles);
    #(period_ns / 2.0);
    check_idle(valid);

    // measured window: exactly window_cycles periods, from a point between the edges
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(0, window_mark);
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      #(period_ns);
      check_idle(valid);
    end
    window_end = $realtime;

    // the mark gives the dump its last time stamp, which closes the window
    window_mark = 1'b1;
    $dumpflush;
    $display("IDLE window %0d cycles from %0.4f ns to %0.4f ns, mode %s, settle %0d cycles, clock %0.4f ns",
             window_cycles, window_start, window_end, mode, settle_cycles, period_ns);
    if (errors == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("IDLE FAIL");
    end
    $finish;
  end

endmodule
