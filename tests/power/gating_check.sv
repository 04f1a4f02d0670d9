`timescale 1ns/1ps

module gating_check #(
  parameter int MULT_COUNT = 4
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic smp_start,
  input logic smp_done,
  input logic cfg_run,
  input logic cfg_clear,
  input logic host_req,
  input logic host_write,
  input logic host_ack,
  input logic bist_en,
  input logic stat_busy,
  input logic stat_idle,
  input logic stat_clear_done
);

  localparam int T = (17 + MULT_COUNT - 1) / MULT_COUNT;
  localparam int DEPTH = 8;
  localparam int PRINT_LIMIT = 5;

  // The last read-data edge that BIST may cause comes 4 edges after bist_en is first sampled
  // low: A_BIST_EN falls 2 edges after that sample and the flops may take 2 more. Counting the
  // cycle before the sample, 6 quiet cycles cover it, and they also cover the 4-edge tail of a
  // window access and the two edges between smp_done and the rise of stat_idle.
  localparam int SETTLE = 6;

  // gate numbers
  localparam int DATAPATH = 0;
  localparam int KEPT = 1;
  localparam int HOLD = 17;
  localparam int LINES = 24;
  localparam int ADDRESS = 41;
  localparam int DATA = 46;
  localparam int DOUT = 49;
  localparam int RDATA = 54;
  localparam int GATES = 55;

  localparam int GROUPS = 8;
  localparam int G_DATAPATH = 0;
  localparam int G_KEPT = 1;
  localparam int G_HOLD = 2;
  localparam int G_ADDRESS = 3;
  localparam int G_DATA = 4;
  localparam int G_DOUT = 5;
  localparam int G_RDATA = 6;
  localparam int G_STOPPED = 7;

  function automatic string line_name(input int line);
    case (line)
      0: return "tag";     1: return "i";       2: return "q";       3: return "qn";
      4: return "p11";     5: return "p12";     6: return "p22";     7: return "cos";
      8: return "sin";     9: return "k1";      10: return "k2";     11: return "c";
      12: return "s2";     13: return "ip";     14: return "qp";     15: return "p11p";
      16: return "p12p";   17: return "d";      18: return "aq";     19: return "ir";
      20: return "qr";     21: return "pr";     22: return "r3";     default: return "t3";
    endcase
  endfunction

  function automatic string gate_name(input int gate);
    if (gate == DATAPATH)
      return "u_clock_gate";
    if (gate < HOLD)
      return $sformatf("u_control.g_kept[%0d].u_clock_gate", gate - KEPT);
    if (gate < ADDRESS)
      return $sformatf("u_datapath.u_%s_hold.g_line.u_clock_gate", line_name(gate - HOLD));
    if (gate < ADDRESS + 4)
      return $sformatf("u_memory_port.g_word[%0d].u_address_gate", gate - ADDRESS);
    if (gate == ADDRESS + 4)
      return "u_memory_port.u_rot_address_gate";
    if (gate == DATA)
      return "u_memory_port.u_state_data_gate";
    if (gate == DATA + 1)
      return "u_memory_port.u_cov_data_gate";
    if (gate == DATA + 2)
      return "u_memory_port.u_rot_data_gate";
    if (gate < DOUT + 4)
      return $sformatf("u_memory_port.g_word[%0d].u_dout_gate", gate - DOUT);
    if (gate == DOUT + 4)
      return "u_memory_port.u_rot_dout_gate";
    return "u_host.u_rdata_gate";
  endfunction

  function automatic int group_of(input int gate);
    if (gate == DATAPATH) return G_DATAPATH;
    if (gate < HOLD) return G_KEPT;
    if (gate < ADDRESS) return G_HOLD;
    if (gate < DATA) return G_ADDRESS;
    if (gate < DOUT) return G_DATA;
    if (gate < RDATA) return G_DOUT;
    return G_RDATA;
  endfunction

  function automatic string group_name(input int group);
    case (group)
      G_DATAPATH: return "datapath";
      G_KEPT: return "kept";
      G_HOLD: return "hold";
      G_ADDRESS: return "address";
      G_DATA: return "data";
      G_DOUT: return "dout";
      G_RDATA: return "rdata";
      default: return "stopped";
    endcase
  endfunction

  // gated clocks, with the hold lines that have stages at MULT_COUNT 4
  wire [GATES-1:0] gated;

  initial
    if (MULT_COUNT != 4)
      $fatal(1, "gating: the hold line list is for MULT_COUNT 4, the lane has %0d", MULT_COUNT);

  assign gated[DATAPATH] = u_clock_gate.gated_clk;

  for (genvar c = 0; c < 16; c++) begin : g_kept_clock
    assign gated[KEPT + c] = u_control.g_kept[c].u_clock_gate.gated_clk;
  end

  assign gated[HOLD + 0] = u_datapath.u_tag_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 1] = u_datapath.u_i_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 2] = u_datapath.u_q_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 3] = u_datapath.u_qn_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 4] = u_datapath.u_p11_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 5] = u_datapath.u_p12_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 6] = u_datapath.u_p22_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 7] = u_datapath.u_cos_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 8] = u_datapath.u_sin_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 9] = u_datapath.u_k1_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 10] = u_datapath.u_k2_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 11] = u_datapath.u_c_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 12] = u_datapath.u_s2_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 13] = u_datapath.u_ip_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 14] = u_datapath.u_qp_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 15] = u_datapath.u_p11p_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 16] = u_datapath.u_p12p_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 17] = u_datapath.u_d_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 18] = u_datapath.u_aq_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 19] = u_datapath.u_ir_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 20] = u_datapath.u_qr_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 21] = u_datapath.u_pr_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 22] = u_datapath.u_r3_hold.g_line.u_clock_gate.gated_clk;
  assign gated[HOLD + 23] = u_datapath.u_t3_hold.g_line.u_clock_gate.gated_clk;

  for (genvar m = 0; m < 4; m++) begin : g_word_clock
    assign gated[ADDRESS + m] = u_memory_port.g_word[m].u_address_gate.gated_clk;
    assign gated[DOUT + m] = u_memory_port.g_word[m].u_dout_gate.gated_clk;
  end

  assign gated[ADDRESS + 4] = u_memory_port.u_rot_address_gate.gated_clk;
  assign gated[DATA] = u_memory_port.u_state_data_gate.gated_clk;
  assign gated[DATA + 1] = u_memory_port.u_cov_data_gate.gated_clk;
  assign gated[DATA + 2] = u_memory_port.u_rot_data_gate.gated_clk;
  assign gated[DOUT + 4] = u_memory_port.u_rot_dout_gate.gated_clk;
  assign gated[RDATA] = u_host.u_rdata_gate.gated_clk;

  // macro pins, u_state0, u_state1, u_cov0, u_cov1, u_rot
  wire [4:0] men = {u_rot.u_macro.A_MEN, u_cov1.u_macro.A_MEN, u_cov0.u_macro.A_MEN,
                    u_state1.u_macro.A_MEN, u_state0.u_macro.A_MEN};
  wire [4:0] wen = {u_rot.u_macro.A_WEN, u_cov1.u_macro.A_WEN, u_cov0.u_macro.A_WEN,
                    u_state1.u_macro.A_WEN, u_state0.u_macro.A_WEN};
  wire [4:0] ren = {u_rot.u_macro.A_REN, u_cov1.u_macro.A_REN, u_cov0.u_macro.A_REN,
                    u_state1.u_macro.A_REN, u_state0.u_macro.A_REN};
  wire [4:0] bist_mode = {u_rot.u_macro.A_BIST_EN, u_cov1.u_macro.A_BIST_EN, u_cov0.u_macro.A_BIST_EN,
                          u_state1.u_macro.A_BIST_EN, u_state0.u_macro.A_BIST_EN};
  wire [4:0] bist_men = {u_rot.u_macro.A_BIST_MEN, u_cov1.u_macro.A_BIST_MEN, u_cov0.u_macro.A_BIST_MEN,
                         u_state1.u_macro.A_BIST_MEN, u_state0.u_macro.A_BIST_MEN};
  wire [4:0] bist_ren = {u_rot.u_macro.A_BIST_REN, u_cov1.u_macro.A_BIST_REN, u_cov0.u_macro.A_BIST_REN,
                         u_state1.u_macro.A_BIST_REN, u_state0.u_macro.A_BIST_REN};

  wire [4:0][8:0] macro_addr = {u_rot.u_macro.A_ADDR, u_cov1.u_macro.A_ADDR, u_cov0.u_macro.A_ADDR,
                                u_state1.u_macro.A_ADDR, u_state0.u_macro.A_ADDR};
  wire [4:0][127:0] macro_data = {
    {64'd0, u_rot.u_macro.A_DIN, u_rot.u_macro.A_BM},
    {u_cov1.u_macro.A_DIN, u_cov1.u_macro.A_BM},
    {u_cov0.u_macro.A_DIN, u_cov0.u_macro.A_BM},
    {u_state1.u_macro.A_DIN, u_state1.u_macro.A_BM},
    {u_state0.u_macro.A_DIN, u_state0.u_macro.A_BM}};

  function automatic string macro_name(input int m);
    case (m)
      0: return "u_state0";
      1: return "u_state1";
      2: return "u_cov0";
      3: return "u_cov1";
      default: return "u_rot";
    endcase
  endfunction

  // edges of each gated clock since the last falling edge of clk
  int edge_number = 0;
  bit [GATES-1:0] rose = '0;
  bit [GATES-1:0] twice = '0;
  bit [GATES-1:0] off_clock = '0;
  bit [GATES-1:0] unknown = '0;

  always @(posedge clk)
    edge_number++;

  for (genvar i = 0; i < GATES; i++) begin : g_watch
    always @(posedge gated[i]) begin
      if (gated[i] !== 1'b1) begin
        unknown[i] = 1'b1;
      end else begin
        if (rose[i])
          twice[i] = 1'b1;
        if (clk !== 1'b1)
          off_clock[i] = 1'b1;
        rose[i] = 1'b1;
      end
    end
  end

  // reset at an edge or between two falling edges
  bit reset_seen = 1'b0;

  always @(rst_n)
    if (rst_n !== 1'b1)
      reset_seen = 1'b1;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen = 1'b1;

  // results
  int errors = 0;
  int edges [GATES];
  int demand [GATES];
  int group_errors [GROUPS];
  int test_cycles = 0;
  int stopped_cycles = 0;
  int running_idle_cycles = 0;
  int stopped_errors = 0;
  int full_passes = 0;
  int clears = 0;
  int write_catches = 0;

  int printed [GATES + GROUPS];

  initial begin
    for (int i = 0; i < GATES; i++) begin
      edges[i] = 0;
      demand[i] = 0;
    end
    for (int g = 0; g < GROUPS; g++)
      group_errors[g] = 0;
    for (int i = 0; i < GATES + GROUPS; i++)
      printed[i] = 0;
  end

  // a few messages for each gate, or for each group where the fault is at a macro pin
  function automatic void fail(input int group, input int gate, input string name, input int at, input string message);
    automatic int key = gate >= 0 ? gate : GATES + group;
    errors++;
    group_errors[group]++;
    printed[key]++;
    if (printed[key] <= PRINT_LIMIT)
      $error("gating: %s edge %0d: %s", name, at, message);
  endfunction

  function automatic void fail_gate(input int gate, input int at, input string message);
    fail(group_of(gate), gate, gate_name(gate), at, message);
  endfunction

  // one record a cycle, taken at the falling edge of clk
  typedef struct packed {
    logic [GATES-1:0] hit;
    logic [4:0]       read;
    logic [4:0]       bist_read;
    logic [4:0]       bist_mode;
    logic             busy;
  } cycle_t;

  cycle_t history [DEPTH];
  int     live = 0;
  int     grid = 0;
  bit     mode_before = 1'b0;
  int     quiet_run = 0;
  int     stopped_run = 0;
  logic [4:0][8:0]   addr_before;
  logic [4:0][127:0] data_before;

  // kept pairs
  bit [15:0] pass_kept = '0;
  int        pending_edge [$];
  int        pending_channel [$];

  // hold lines
  int line_phase [LINES];
  bit [LINES-1:0] phase_known = '0;

  function automatic cycle_t past(input int back);
    return history[((edge_number - back) % DEPTH + DEPTH) % DEPTH];
  endfunction

  always @(negedge clk) begin
    automatic int n = edge_number;
    automatic logic [GATES-1:0] hit = rose;
    automatic cycle_t now;
    automatic bit in_reset = rst_n !== 1'b1 || reset_seen;
    automatic bit quiet;

    rose = '0;
    reset_seen = 1'b0;
    for (int i = 0; i < GATES; i++)
      if (hit[i])
        edges[i]++;

    // clock shape
    for (int i = 0; i < GATES; i++) begin
      if (twice[i])
        fail_gate(i, n, "more than one rising edge in a clock cycle");
      if (off_clock[i])
        fail_gate(i, n, "rising edge while clk is low");
      if (unknown[i] && !in_reset && !mode_before)
        fail_gate(i, n, "gated clock unknown");
    end
    twice = '0;
    off_clock = '0;
    unknown = '0;

    // test mode
    if (mode_before) begin
      test_cycles++;
      for (int i = 0; i < GATES; i++) begin
        demand[i]++;
        if (!hit[i])
          fail_gate(i, n, "no edge with test_mode high");
      end
    end
    mode_before = test_mode === 1'b1;

    now.hit = hit;
    now.read = men & ren;
    now.bist_read = bist_mode & bist_men & bist_ren;
    now.bist_mode = bist_mode;
    now.busy = stat_busy === 1'b1;
    history[n % DEPTH] = now;

    if (in_reset || test_mode !== 1'b0) begin
      live = 0;
      grid = 0;
      quiet_run = 0;
      stopped_run = 0;
      pass_kept = '0;
      pending_edge.delete();
      pending_channel.delete();
      phase_known = '0;
    end else begin
      live++;
      grid++;
    end

    // stopped lane
    if (live > SETTLE && quiet_run >= SETTLE) begin
      if (stopped_run >= SETTLE)
        stopped_cycles++;
      else
        running_idle_cycles++;
      for (int i = 0; i < GATES; i++) begin
        if (hit[i] && stopped_run >= SETTLE) begin
          stopped_errors++;
          fail(G_STOPPED, i, gate_name(i), n, "edge in a stopped lane");
        end else if (hit[i]) begin
          fail(G_STOPPED, i, gate_name(i), n, "edge in an idle lane with cfg_run high");
        end
      end
    end
    quiet = live > 0 && stat_idle === 1'b1 && smp_start === 1'b0 && cfg_clear === 1'b0 &&
            host_req === 1'b0 && bist_en === 1'b0;
    quiet_run = quiet ? quiet_run + 1 : 0;
    stopped_run = quiet && cfg_run === 1'b0 ? stopped_run + 1 : 0;

    // datapath
    if (live > 1 && past(1).busy) begin
      demand[DATAPATH]++;
      if (!hit[DATAPATH])
        fail_gate(DATAPATH, n, "no edge while a pass runs");
    end

    // hold lines
    if (live > 0) begin
      for (int line = 0; line < LINES; line++) begin
        automatic int gate = HOLD + line;
        automatic int count = 0;
        automatic bit open_slot = live >= T;
        for (int back = 0; back < T; back++) begin
          count += past(back).hit[gate];
          open_slot &= past(back).hit[DATAPATH];
        end
        if (hit[gate] && !hit[DATAPATH])
          fail_gate(gate, n, "edge without an edge of the datapath clock");
        if (hit[gate] && phase_known[line] && line_phase[line] != grid % T)
          fail_gate(gate, n, $sformatf("edge at slot phase %0d, earlier at %0d", grid % T, line_phase[line]));
        if (hit[gate] && !phase_known[line]) begin
          phase_known[line] = 1'b1;
          line_phase[line] = grid % T;
        end
        if (live >= T && count > 1)
          fail_gate(gate, n, $sformatf("%0d edges in %0d cycles", count, T));
        if (open_slot) begin
          if (grid % T == 0)
            demand[gate]++;
          if (count == 0)
            fail_gate(gate, n, "no edge in a slot with the datapath clock running");
        end
      end
    end

    // macro inputs
    if (live > 1) begin
      automatic logic [2:0] write = {men[4] & wen[4], |(men[3:2] & wen[3:2]), |(men[1:0] & wen[1:0])};
      automatic logic [2:0] access = {men[4], |men[3:2], |men[1:0]};
      for (int m = 0; m < 5; m++) begin
        if (men[m] === 1'b1)
          demand[ADDRESS + m]++;
        if (hit[ADDRESS + m] && men[m] !== 1'b1)
          fail_gate(ADDRESS + m, n, $sformatf("edge with no access at %s", macro_name(m)));
        if (!hit[ADDRESS + m] && men[m] === 1'b1)
          fail_gate(ADDRESS + m, n, $sformatf("access at %s with no edge", macro_name(m)));
        if (macro_addr[m] !== addr_before[m] && men[m] !== 1'b1)
          fail(G_ADDRESS, -1, {macro_name(m), ".u_macro.A_ADDR"}, n, "changed with no access");
        if (macro_data[m] !== data_before[m] && access[m < 4 ? m / 2 : 2] !== 1'b1)
          fail(G_DATA, -1, {macro_name(m), ".u_macro.A_DIN/A_BM"}, n, "changed with no access at the macro or its pair");
      end
      for (int p = 0; p < 3; p++) begin
        if (write[p] === 1'b1)
          demand[DATA + p]++;
        if (hit[DATA + p] && write[p] !== 1'b1)
          fail_gate(DATA + p, n, "edge with no write");
        if (!hit[DATA + p] && write[p] === 1'b1)
          fail_gate(DATA + p, n, "write with no edge");
      end
    end
    addr_before = macro_addr;
    data_before = macro_data;

    // read data, judged two edges late so that a later rise of A_BIST_EN is known
    if (live > SETTLE) begin
      automatic int at = n - 2;
      automatic cycle_t judged = past(2);
      for (int m = 0; m < 5; m++) begin
        automatic int gate = DOUT + m;
        automatic bit near_bist = 1'b0;
        automatic bit read = past(4).read[m] === 1'b1;
        automatic bit bist_read = past(4).bist_read[m] === 1'b1;
        automatic bit bist_on = past(4).bist_mode[m] === 1'b1 && past(3).bist_mode[m] === 1'b1;
        for (int back = 0; back < 6; back++)
          near_bist |= past(back).bist_mode[m] === 1'b1;
        if (read || bist_read || bist_on)
          demand[gate]++;
        if (judged.hit[gate] && !read && !near_bist)
          fail_gate(gate, at, $sformatf("edge with no read at %s", macro_name(m)));
        if (!judged.hit[gate] && read)
          fail_gate(gate, at, $sformatf("read at %s lost", macro_name(m)));
        if (!judged.hit[gate] && !read && bist_read)
          fail_gate(gate, at, $sformatf("BIST read at %s lost", macro_name(m)));
        if (!judged.hit[gate] && !read && !bist_read && bist_on)
          fail_gate(gate, at, "no edge with the macros in BIST mode");
      end
    end

    // window read data
    if (live > 1) begin
      if (host_ack === 1'b1 && host_write === 1'b0)
        demand[RDATA]++;
      if (hit[RDATA] && host_ack !== 1'b1)
        fail_gate(RDATA, n, "edge with no host_ack");
      if (hit[RDATA] && host_ack === 1'b1 && host_write === 1'b1)
        write_catches++;
      if (!hit[RDATA] && host_ack === 1'b1 && host_write === 1'b0)
        fail_gate(RDATA, n, "window read not caught");
    end

    // kept pairs
    if (live > 1) begin
      for (int c = 0; c < 16; c++) begin
        if (hit[KEPT + c] && past(1).busy) begin
          if (pass_kept[c])
            fail_gate(KEPT + c, n, "second edge in one pass");
          pass_kept[c] = 1'b1;
        end else if (hit[KEPT + c]) begin
          pending_edge.push_back(n);
          pending_channel.push_back(c);
        end
      end
      if (smp_done === 1'b1) begin
        full_passes++;
        for (int c = 0; c < 16; c++) begin
          demand[KEPT + c]++;
          if (!pass_kept[c])
            fail_gate(KEPT + c, n, "no edge in a full pass");
        end
        pass_kept = '0;
      end
      if (stat_clear_done === 1'b1) begin
        automatic bit [15:0] seen = '0;
        clears++;
        while (pending_edge.size() > 0) begin
          automatic int at = pending_edge.pop_front();
          automatic int c = pending_channel.pop_front();
          if (at < n - 16)
            fail_gate(KEPT + c, at, "edge outside a pass and before the last 16 cycles of a clear");
          else if (seen[c])
            fail_gate(KEPT + c, at, "second edge in one clear");
          seen[c] = 1'b1;
        end
        for (int c = 0; c < 16; c++) begin
          demand[KEPT + c]++;
          if (!seen[c])
            fail_gate(KEPT + c, n, "no edge in the last 16 cycles of a clear");
        end
      end else begin
        while (pending_edge.size() > 0 && pending_edge[0] <= n - 16) begin
          automatic int at = pending_edge.pop_front();
          automatic int c = pending_channel.pop_front();
          fail_gate(KEPT + c, at, "edge outside a pass and outside the last 16 cycles of a clear");
        end
      end
    end
  end

  // summary
  final begin
    automatic int group_edges [GROUPS];
    automatic int group_demand [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      group_edges[g] = 0;
      group_demand[g] = 0;
    end
    for (int i = 0; i < GATES; i++) begin
      group_edges[group_of(i)] += edges[i];
      group_demand[group_of(i)] += demand[i];
      if (demand[i] > 0 && edges[i] == 0)
        fail_gate(i, edge_number, "never opened in a run that needs it");
    end
    if (test_cycles == 0 && stopped_cycles == 0)
      fail(G_STOPPED, -1, "lane", edge_number, "never stopped long enough to be judged");
    for (int g = 0; g < G_STOPPED; g++)
      $display("GATING group %s edges %0d required %0d errors %0d", group_name(g), group_edges[g], group_demand[g],
               group_errors[g]);
    $display("GATING group stopped cycles %0d idle_with_run %0d errors %0d idle_with_run_errors %0d", stopped_cycles,
             running_idle_cycles, stopped_errors, group_errors[G_STOPPED] - stopped_errors);
    $display("GATING run passes %0d clears %0d test_mode_cycles %0d rdata_at_writes %0d",
             full_passes, clears, test_cycles, write_catches);
    if (errors == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL %0d errors", errors);
  end

endmodule

bind tracker_lane gating_check #(.MULT_COUNT(MULT_COUNT)) u_gating_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .smp_start      (smp_start),
  .smp_done       (smp_done),
  .cfg_run        (cfg_run),
  .cfg_clear      (cfg_clear),
  .host_req       (host_req),
  .host_write     (host_write),
  .host_ack       (host_ack),
  .bist_en        (bist_en),
  .stat_busy      (stat_busy),
  .stat_idle      (stat_idle),
  .stat_clear_done(stat_clear_done)
);

// lane held in test mode, with a clear, a window access and a pass on its ports
module gating_mode_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_start = 1'b0;
  logic        cfg_clear = 1'b0;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic        bist_en = 1'b0;
  int          cycles = 0;

  wire [3:0]  scan_out;
  wire [3:0]  smp_channel;
  wire        smp_done;
  wire        phs_valid;
  wire        phs_first;
  wire [47:0] phs_data;
  wire        host_ack;
  wire [63:0] host_rdata;
  wire        bist_ready;
  wire [4:0]  bist_fail;
  wire        stat_busy;
  wire        stat_clear_done;
  wire        stat_idle;
  wire [15:0] stat_valid;
  wire        stat_rot_half;

  tracker_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b1),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .smp_start      (smp_start),
    .smp_output     (1'b0),
    .smp_channel    (smp_channel),
    .smp_sample     (24'd0),
    .smp_done       (smp_done),
    .phs_valid      (phs_valid),
    .phs_first      (phs_first),
    .phs_data       (phs_data),
    .phs_credit     (1'b0),
    .cfg_run        (1'b0),
    .cfg_clear      (cfg_clear),
    .cfg_rot_half   (1'b0),
    .cfg_noise      ({4{16'h0100}}),
    .cfg_p0         (16'h0100),
    .cfg_qn         (16'h0010),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (3'd4),
    .host_addr      (9'h011),
    .host_wdata     (64'h0123_4567_89ab_cdef),
    .host_wmask     ('1),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .bist_en        (bist_en),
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

  always #4.3478 clk = ~clk;

  always @(posedge clk)
    cycles++;

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #2.0;
  endtask

  initial begin
    step(4);
    rst_n = 1'b1;
    step(8);
    host_req = 1'b1;
    host_write = 1'b1;
    step(8);
    host_req = 1'b0;
    step(4);
    cfg_clear = 1'b1;
    step();
    cfg_clear = 1'b0;
    step(40);
    smp_start = 1'b1;
    step();
    smp_start = 1'b0;
    step(60);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    bist_en = 1'b1;
    step(20);
    bist_en = 1'b0;
    step(20);
    $display("test-mode run: %0d cycles", cycles);
    $finish;
  end

endmodule
