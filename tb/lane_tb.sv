`timescale 1ns/1ps

module lane_tb;

  localparam int MAX_OPS = 4096;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_PHASORS = 24 * 1024;
  localparam int MAX_WORDS = 2048;
  localparam int T = 5;
  localparam int PASS_PHASORS = 1024;
  localparam int CLEAR_DONE_EDGE = 514;
  localparam int CREDITS = 8;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_SET = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_CLEAR = 8'h04;
  localparam logic [7:0] OP_ACCESS = 8'h05;
  localparam logic [7:0] OP_STATUS = 8'h06;
  localparam logic [7:0] OP_PASS = 8'h07;
  localparam logic [7:0] OP_PASS_WAIT = 8'h08;
  localparam logic [7:0] OP_BIST_ENTER = 8'h09;
  localparam logic [7:0] OP_BIST_COMMAND = 8'h0A;
  localparam logic [7:0] OP_BIST_LEAVE = 8'h0B;
  localparam logic [7:0] OP_BIST_MARCH = 8'h0C;
  localparam logic [7:0] OP_HALF = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_CLEAR_WAIT = 8'h0F;
  localparam logic [7:0] OP_ACCESS_WAIT = 8'h10;
  localparam logic [7:0] OP_START_IGNORED = 8'h11;
  localparam logic [7:0] OP_PACE = 8'h12;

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

  logic [127:0] script [0:MAX_OPS-1];
  logic [23:0]  samples [0:16*MAX_BLOCKS-1];
  logic [47:0]  phasors [0:MAX_PHASORS-1];
  logic [127:0] words [0:MAX_WORDS-1];
  logic [31:0]  sizes [0:3];
  string        test_name;
  string        folder;
  int           errors = 0;
  int           pc = 0;
  int           edge_count = 0;
  bit           armed = 1'b0;
  int           epoch = 0;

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
    edge_count++;

  // watchdog
  initial begin
    real limit_ms;
    limit_ms = 4.0;
    void'($value$plusargs("watchdog_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    $display("BENCH ERROR watchdog: run %s stuck at script operation %0d, edge %0d", test_name, pc, edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    if (errors < 20)
      $display("BENCH ERROR run %s op %0d edge %0d: %s", test_name, pc, edge_count, message);
    errors++;
  endtask

  // inputs change a quarter period after the rising edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // pass and clear state shared by the driver and the monitor
  bit          pass_active = 1'b0;
  bit          pass_output = 1'b0;
  bit          pass_half = 1'b0;
  bit          pass_idle_before = 1'b0;
  int          pass_start_edge = -100;
  int          pass_done_edge = -100;
  int          pass_base = 0;
  int          pass_received = 0;
  int          hold_period = 0;
  int          hold_length = 0;
  bit          holding = 1'b0;
  bit          figure_pass = 1'b0;
  int          block = 0;
  int          owed = 0;
  int          sent_total = 0;
  int          phasors_checked = 0;
  int          credits_sampled = 0;
  int          figure_pass_cycles = 0;
  longint      figure_phasors = 0;
  longint      figure_cycles = 0;
  bit          clear_pending = 1'b0;
  logic [15:0] clear_writes = '0;
  int          clear_edge = -1000;
  bit          bist_active = 1'b0;
  int          bist_fall_edge = -1000;
  bit          access_pending = 1'b0;
  int          access_ack_edge = -100;
  int          last_ack_edge = -100;

  always @(posedge clk)
    if (phs_credit === 1'b1)
      credits_sampled++;

  // sample buffer: smp_sample carries the sample of the channel that smp_channel named two cycles earlier
  logic [3:0] channel_history [0:1] = '{4'd0, 4'd0};

  always @(posedge clk) begin
    #(period_ns / 4.0);
    smp_sample = samples[16 * block + int'(channel_history[1])];
    channel_history[1] = channel_history[0];
    channel_history[0] = $isunknown(smp_channel) ? 4'd0 : smp_channel;
  end

  // credits go back one a cycle, except in the withheld cycles of a pass
  always @(posedge clk) begin
    #(period_ns / 4.0);
    holding = pass_active && hold_length > 0 && ((edge_count - pass_start_edge) % hold_period) < hold_length;
    if (rst_n === 1'b1 && owed > 0 && !holding) begin
      phs_credit = 1'b1;
      owed--;
    end else begin
      phs_credit = 1'b0;
    end
  end

  // output monitor, a half period after each edge
  task automatic finish_pass();
    int cycles;
    pass_done_edge = edge_count;
    pass_active = 1'b0;
    cycles = pass_done_edge - pass_start_edge;
    if (stat_busy !== 1'b0)
      fail("stat_busy still set with smp_done");
    if (pass_output && pass_received != PASS_PHASORS)
      fail($sformatf("output pass ended after %0d phasors", pass_received));
    if (hold_length == 0 && (cycles < PASS_PHASORS * T || cycles > PASS_PHASORS * T + 120))
      fail($sformatf("pass took %0d cycles with no credit held", cycles));
    if (figure_pass) begin
      if (hold_length == 0 && cycles > figure_pass_cycles)
        figure_pass_cycles = cycles;
      if (pass_output) begin
        figure_phasors += pass_received;
        figure_cycles += cycles;
      end
    end
  endtask

  int trace_from = -1;
  int trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end
  always @(negedge clk)
    if (edge_count >= trace_from && edge_count <= trace_to)
      $display("TRACE %0d rst %b start %b run %b clear %b req %b ack %b idle %b busy %b done %b cdone %b valid %04h half %b bist_en %b men %b ren %b cmp %b d %b ready %b fail %05b",
               edge_count, rst_n, smp_start, cfg_run, cfg_clear, host_req, host_ack, stat_idle, stat_busy, smp_done, stat_clear_done,
               stat_valid, stat_rot_half, bist_en, bist_men, bist_ren, bist_cmp, bist_data, bist_ready, bist_fail);

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (phs_valid === 1'b1) begin
        if (!pass_active || !pass_output) begin
          fail("phasor sent outside an output pass");
        end else begin
          if (phs_data !== phasors[pass_base + pass_received] || phs_first !== (pass_received == 0))
            fail($sformatf("phasor %0d of the pass is %012h first %b, expected %012h first %b", pass_received,
                           phs_data, phs_first, phasors[pass_base + pass_received], pass_received == 0));
          pass_received++;
          phasors_checked++;
          sent_total++;
          owed++;
          if (sent_total > CREDITS + credits_sampled)
            fail($sformatf("phasor %0d sent with %0d credits returned", sent_total, credits_sampled));
        end
      end

      if (smp_done === 1'b1) begin
        if (!pass_active)
          fail("smp_done with no pass running");
        else
          finish_pass();
      end else if (pass_active) begin
        if (edge_count == pass_start_edge && pass_idle_before && stat_idle !== 1'b1)
          fail("stat_idle fell in the edge that samples smp_start");
        if (edge_count > pass_start_edge && (stat_busy !== 1'b1 || stat_idle !== 1'b0))
          fail($sformatf("stat_busy %b stat_idle %b during a pass", stat_busy, stat_idle));
        if (edge_count >= pass_start_edge + 2 && stat_rot_half !== pass_half)
          fail($sformatf("stat_rot_half %b during a pass over half %0d", stat_rot_half, pass_half));
        if (pass_output && hold_length >= 200 && edge_count == pass_start_edge + hold_length - 1 &&
            pass_received != CREDITS)
          fail($sformatf("%0d phasors sent on the credits held at the pass start", pass_received));
        if (edge_count - pass_start_edge > 40000) begin
          fail("no smp_done within 40000 cycles of smp_start");
          pass_active = 1'b0;
        end
      end

      if (stat_clear_done === 1'b1 && !(clear_pending && edge_count == clear_edge + CLEAR_DONE_EDGE))
        fail("stat_clear_done outside the end of a clear");
      if (clear_pending) begin
        if (edge_count == clear_edge + 1 && !access_pending && !pass_active && stat_idle !== 1'b1)
          fail("stat_idle fell one edge after cfg_clear was sampled");
        if (edge_count >= clear_edge + 2 && edge_count < clear_edge + CLEAR_DONE_EDGE && stat_idle !== 1'b0)
          fail("stat_idle set during a clear");
        if (stat_busy !== 1'b0)
          fail("stat_busy set during a clear");
        if (edge_count == clear_edge + CLEAR_DONE_EDGE) begin
          clear_pending = 1'b0;
          if (stat_clear_done !== 1'b1)
            fail($sformatf("no stat_clear_done %0d edges after cfg_clear was sampled", CLEAR_DONE_EDGE));
          if ((stat_valid | clear_writes) !== 16'hffff)
            fail($sformatf("stat_valid %04h at the end of a clear", stat_valid));
        end
      end

      if (host_ack === 1'b1) begin
        if (!access_pending && access_ack_edge != edge_count)
          fail("host_ack with no request");
        if (bist_active || edge_count < bist_fall_edge + 7)
          fail("host_ack while the macros are in BIST mode");
        if (last_ack_edge == edge_count - 1)
          fail("host_ack longer than one cycle");
        last_ack_edge = edge_count;
      end
    end
  end

  // host window
  task automatic host_access(input logic [127:0] op);
    int          request_edge;
    int          latency;
    int          low;
    int          high;
    int          my_epoch;
    bit          idle_before;
    logic [63:0] before_word;
    logic [63:0] after_word;
    logic [63:0] word;
    my_epoch = epoch;
    before_word = words[op[31:0]][127:64];
    after_word = words[op[31:0]][63:0];
    low = int'(op[63:48]);
    high = int'(op[47:32]);
    idle_before = stat_idle === 1'b1 && !clear_pending && !pass_active;
    if (op[112] && op[75:73] < 4 && clear_pending)
      clear_writes[op[72:69]] = 1'b1;
    host_req = 1'b1;
    host_write = op[112];
    host_sel = op[75:73];
    host_addr = op[72:64];
    host_wdata = op[112] ? before_word : $urandom();
    host_wmask = op[112] ? after_word : $urandom();
    access_pending = 1'b1;
    request_edge = edge_count + 1;
    while (access_pending && epoch == my_epoch) begin
      step();
      if (edge_count == request_edge && idle_before && stat_idle !== 1'b1)
        fail("stat_idle fell in the edge that samples host_req");
      if (edge_count == request_edge + 1 && idle_before && host_ack !== 1'b1 && stat_idle !== 1'b0)
        fail("stat_idle still set one edge after host_req was sampled");
      if (host_ack === 1'b1) begin
        access_ack_edge = edge_count;
        word = host_rdata;
        access_pending = 1'b0;
      end else if (edge_count - request_edge > 3000) begin
        fail($sformatf("no host_ack for macro %0d address %03h", op[75:73], op[72:64]));
        access_pending = 1'b0;
        access_ack_edge = edge_count;
      end
    end
    if (epoch != my_epoch)
      return;
    latency = access_ack_edge - request_edge;
    if (high > 0 && (latency < low || latency > high))
      fail($sformatf("host_ack %0d edges after the request to macro %0d address %03h, expected %0d to %0d",
                     latency, op[75:73], op[72:64], low, high));
    if (!op[112] && !op[114] && word !== before_word && word !== after_word)
      fail($sformatf("read of macro %0d address %03h gave %016h, expected %016h or %016h",
                     op[75:73], op[72:64], word, before_word, after_word));

    // request drops in the cycle after host_ack, and stays low for a cycle
    step();
    if (epoch != my_epoch)
      return;
    host_req = 1'b0;
    host_write = $urandom();
    host_sel = $urandom();
    host_addr = $urandom();
    host_wdata = {$urandom(), $urandom()};
    host_wmask = {$urandom(), $urandom()};
    step();
  endtask

  // passes
  task automatic run_drop_later(input int cycles);
    int my_epoch;
    my_epoch = epoch;
    repeat (cycles) step();
    if (epoch == my_epoch)
      cfg_run = 1'b0;
  endtask

  task automatic start_pass(input logic [127:0] op);
    int offset;
    int waited;
    waited = 0;
    while ((owed > 0 || phs_credit === 1'b1) && waited < 2000) begin
      step();
      waited++;
    end
    step(3);
    if (cfg_rot_half !== op[113])
      fail("script names a pass half that cfg_rot_half does not hold");
    offset = int'($signed(op[103:96]));
    if (op[115] && offset < 0) begin
      cfg_run = 1'b0;
      step(-offset);
    end
    pass_output = op[112];
    pass_half = op[113];
    pass_base = int'(op[63:32]);
    pass_received = 0;
    hold_period = int'(op[31:16]);
    hold_length = int'(op[15:0]);
    figure_pass = op[117];
    block = int'(op[95:64]);
    pass_idle_before = stat_idle === 1'b1;
    smp_start = 1'b1;
    smp_output = op[112];
    if (op[115] && offset == 0)
      cfg_run = 1'b0;
    pass_start_edge = edge_count + 1;
    pass_active = 1'b1;
    step();
    smp_start = 1'b0;
    smp_output = !op[112];
    if (op[116])
      cfg_rot_half = !cfg_rot_half;
    if (op[115] && offset > 0)
      fork
        run_drop_later(offset - 1);
      join_none
    if (!op[114])
      wait_pass();
  endtask

  task automatic wait_pass();
    while (pass_active)
      step();
  endtask

  // a start that must be ignored
  task automatic start_ignored();
    smp_start = 1'b1;
    smp_output = 1'b1;
    step();
    smp_start = 1'b0;
    smp_output = 1'b0;
  endtask

  // clears
  task automatic clear(input logic [127:0] op);
    cfg_clear = 1'b1;
    clear_writes = '0;
    if (!op[113]) begin
      clear_pending = 1'b1;
      clear_edge = edge_count + 1;
    end
    step();
    cfg_clear = 1'b0;
    if (!op[112] && !op[113])
      clear_wait();
  endtask

  task automatic clear_wait();
    while (clear_pending)
      step();
    step();
  endtask

  // bist port
  task automatic bist_enter();
    int sample_edge;
    if (stat_idle !== 1'b1)
      fail("bist_en raised while the lane is not idle");
    bist_en = 1'b1;
    bist_active = 1'b1;
    sample_edge = edge_count + 1;
    step(2);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail %05b one edge after bist_en was sampled", bist_fail));
    while (bist_ready !== 1'b1 && edge_count < sample_edge + 10)
      step();
    if (edge_count != sample_edge + 4)
      fail($sformatf("bist_ready rose %0d edges after bist_en was sampled, expected 4", edge_count - sample_edge));
  endtask

  task automatic bist_leave();
    bist_en = 1'b0;
    bist_fall_edge = edge_count + 1;
    step();
    bist_active = 1'b0;
    if (bist_ready !== 1'b0)
      fail("bist_ready still set after bist_en fell");
    step(4);
  endtask

  task automatic bist_drive(input logic write, input logic [8:0] addr, input logic data, input logic compare);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = addr;
    bist_data = data;
    bist_cmp = compare;
  endtask

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_cmp = 1'b0;
    bist_addr = $urandom();
    bist_data = $urandom();
  endtask

  // the flag follows a compared read 3 edges after the command is sampled
  task automatic bist_command(input logic [127:0] op);
    logic [4:0] flags_before;
    flags_before = bist_fail;
    bist_drive(op[112], op[72:64], op[113], op[114]);
    step();
    bist_idle();
    step(2);
    if (bist_fail !== flags_before)
      fail($sformatf("bist_fail %05b two edges after the command, expected %05b", bist_fail, flags_before));
    step();
    if (bist_fail !== op[36:32])
      fail($sformatf("bist_fail %05b after the command at %03h, expected %05b", bist_fail, op[72:64], op[36:32]));
    step();
  endtask

  // March C-: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)
  task automatic bist_march(input logic [127:0] op);
    int count;
    count = 0;
    for (int element = 0; element < 6; element++) begin
      for (int n = 0; n < 512; n++) begin
        logic [8:0] addr;
        logic       bit_read;
        addr = (element == 3 || element == 4) ? 9'(511 - n) : 9'(n);
        bit_read = element == 2 || element == 4;
        if (element == 0) begin
          bist_drive(1'b1, addr, 1'b0, 1'b0);
          step();
        end else begin
          bist_drive(1'b0, addr, bit_read, 1'b1);
          step();
          if (element < 5) begin
            bist_drive(1'b1, addr, !bit_read, 1'b0);
            step();
          end
        end
        count++;
        if (op[112] && count == 700)
          return;
      end
    end
    bist_idle();
    step(4);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail %05b after March C-", bist_fail));
  endtask

  // status outputs
  function automatic logic [24:0] status_word();
    return {bist_fail, bist_ready, stat_busy, stat_idle, stat_rot_half, stat_valid};
  endfunction

  task automatic check_status(input logic [127:0] op);
    logic [24:0] value;
    logic [24:0] mask;
    value = status_word();
    mask = op[24:0];
    if ((value & mask) !== (op[56:32] & mask))
      fail($sformatf("status %07h, expected %07h under mask %07h", value, op[56:32], mask));
  endtask

  // cfg_rot_half, and the half in use one edge after the lane samples it
  task automatic set_half(input logic [127:0] op);
    cfg_rot_half = op[64];
    step();
    if (stat_rot_half !== op[32])
      fail($sformatf("stat_rot_half %b in the edge that samples cfg_rot_half, expected %b", stat_rot_half, op[32]));
    step();
    if (stat_rot_half !== op[0])
      fail($sformatf("stat_rot_half %b one edge after cfg_rot_half was sampled, expected %b", stat_rot_half, op[0]));
  endtask

  // reset: inputs go idle with rst_n, and the next operation comes in the first cycle after the release
  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    epoch++;
    smp_start = 1'b0;
    cfg_clear = 1'b0;
    cfg_run = 1'b0;
    host_req = 1'b0;
    bist_en = 1'b0;
    bist_idle();
    pass_active = 1'b0;
    clear_pending = 1'b0;
    access_pending = 1'b0;
    bist_active = 1'b0;
    owed = 0;
    sent_total = 0;
    credits_sampled = 0;
    step(cycles);
    if (stat_busy !== 1'b0 || stat_valid !== '0 || bist_fail !== '0 || bist_ready !== 1'b0 ||
        host_ack !== 1'b0 || phs_valid !== 1'b0 || smp_done !== 1'b0 || stat_clear_done !== 1'b0 ||
        stat_rot_half !== 1'b0)
      fail($sformatf("outputs during reset: status %07h, host_ack %b, phs_valid %b, smp_done %b, clear_done %b",
                     status_word(), host_ack, phs_valid, smp_done, stat_clear_done));
    rst_n = 1'b1;
    armed = 1'b1;
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        if (stat_idle !== 1'b1 || stat_rot_half !== 1'b0 || stat_valid !== '0 || stat_busy !== 1'b0)
          fail($sformatf("status %07h in the first edge after the release", status_word()));
      end
    join_none
  endtask

  task automatic set_input(input logic [127:0] op);
    case (op[95:64])
      0: cfg_noise = op[63:0];
      1: cfg_p0 = op[15:0];
      2: cfg_qn = op[15:0];
      3: cfg_run = op[0];
      4: cfg_rot_half = op[0];
      default: fail("unknown input in the script");
    endcase
    step();
  endtask

  task automatic figures();
    real rate;
    rate = real'(figure_phasors) / (real'(figure_cycles) * period_ns / 1000.0);
    $display("FIGURE pass_cycles %0d", figure_pass_cycles);
    $display("FIGURE mphasors_per_s %0.3f", rate);
    if (figure_pass_cycles == 0 || figure_phasors == 0)
      fail("no pass measured for the figures");
    if (rate < 13.1)
      fail($sformatf("%0.3f million phasors a second, goal 13.1", rate));
  endtask

  task automatic execute(input logic [127:0] op);
    case (op[127:120])
      OP_WAIT:
        step(int'(op[95:64]));
      OP_PACE:
        while (edge_count < pass_start_edge + int'(op[95:64]))
          step();
      OP_SET:
        set_input(op);
      OP_RESET:
        reset_lane(int'(op[95:64]));
      OP_CLEAR:
        clear(op);
      OP_CLEAR_WAIT:
        clear_wait();
      OP_ACCESS:
        if (op[113])
          fork
            host_access(op);
          join_none
        else
          host_access(op);
      OP_ACCESS_WAIT: begin
        while (access_pending)
          step();
        step(2);
      end
      OP_STATUS:
        check_status(op);
      OP_PASS:
        start_pass(op);
      OP_PASS_WAIT:
        wait_pass();
      OP_START_IGNORED:
        start_ignored();
      OP_BIST_ENTER:
        bist_enter();
      OP_BIST_COMMAND:
        bist_command(op);
      OP_BIST_LEAVE:
        bist_leave();
      OP_BIST_MARCH:
        bist_march(op);
      OP_HALF:
        set_half(op);
      OP_FIGURES:
        figures();
      default:
        fail($sformatf("unknown script operation %02h", op[127:120]));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/lane_", test_name, "/"};
    for (int k = 0; k < 4; k++)
      sizes[k] = '0;
    $readmemh({folder, "sizes.hex"}, sizes);
    if (sizes[0] == 0 || sizes[0] > MAX_OPS) begin
      $display("BENCH ERROR no case data for run %s in %s", test_name, folder);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "script.hex"}, script);
    if (sizes[1] > 0)
      $readmemh({folder, "samples.hex"}, samples);
    if (sizes[2] > 0)
      $readmemh({folder, "phasors.hex"}, phasors);
    if (sizes[3] > 0)
      $readmemh({folder, "words.hex"}, words);

    step(5);
    reset_lane(5);
    step(5);

    while (script[pc][127:120] != OP_END && pc < int'(sizes[0]) && errors < 20) begin
      execute(script[pc]);
      pc++;
    end

    step(20);
    if (pass_active || clear_pending || access_pending)
      fail("the script ended with a pass, a clear or an access still open");
    $display("run %s: %0d operations, %0d phasors checked, %0d cycles", test_name, pc, phasors_checked, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
