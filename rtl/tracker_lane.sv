`ifndef CALENDULA_MULT_COUNT
`define CALENDULA_MULT_COUNT 4
`endif

module tracker_lane #(
  parameter int MULT_COUNT = `CALENDULA_MULT_COUNT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_start,
  input  logic        smp_output,
  output logic [3:0]  smp_channel,
  input  logic [23:0] smp_sample,
  output logic        smp_done,

  output logic        phs_valid,
  output logic        phs_first,
  output logic [47:0] phs_data,
  input  logic        phs_credit,

  input  logic        cfg_run,
  input  logic        cfg_clear,
  input  logic        cfg_rot_half,
  input  logic [63:0] cfg_noise,
  input  logic [15:0] cfg_p0,
  input  logic [15:0] cfg_qn,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [2:0]  host_sel,
  input  logic [8:0]  host_addr,
  input  logic [63:0] host_wdata,
  input  logic [63:0] host_wmask,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic        bist_ready,
  output logic [4:0]  bist_fail,

  output logic        stat_busy,
  output logic        stat_clear_done,
  output logic        stat_idle,
  output logic [15:0] stat_valid,
  output logic        stat_rot_half
);

  assign scan_out = '0;

  // input registers
  logic        smp_start_q;
  logic        smp_output_q;
  logic [23:0] smp_sample_q;
  logic        phs_credit_q;
  logic        cfg_run_q;
  logic        cfg_clear_q;
  logic        cfg_rot_half_q;
  logic [63:0] cfg_noise_q;
  logic [15:0] cfg_p0_q;
  logic [15:0] cfg_qn_q;
  logic        host_req_q;
  logic        host_write_q;
  logic [2:0]  host_sel_q;
  logic [8:0]  host_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_start_q <= 1'b0;
      smp_output_q <= 1'b0;
      phs_credit_q <= 1'b0;
      cfg_run_q <= 1'b0;
      cfg_clear_q <= 1'b0;
      cfg_rot_half_q <= 1'b0;
      cfg_noise_q <= '0;
      cfg_p0_q <= '0;
      cfg_qn_q <= '0;
      host_req_q <= 1'b0;
      host_write_q <= 1'b0;
      host_sel_q <= '0;
      host_addr_q <= '0;
    end else begin
      smp_start_q <= smp_start;
      smp_output_q <= smp_output;
      phs_credit_q <= phs_credit;
      cfg_run_q <= cfg_run;
      cfg_clear_q <= cfg_clear;
      cfg_rot_half_q <= cfg_rot_half;
      cfg_noise_q <= cfg_noise;
      cfg_p0_q <= cfg_p0;
      cfg_qn_q <= cfg_qn;
      host_req_q <= host_req;
      host_write_q <= host_write;
      host_sel_q <= host_sel;
      host_addr_q <= host_addr;
    end
  end

  always_ff @(posedge clk) begin
    smp_sample_q <= smp_sample;
  end

  // datapath clock
  logic datapath_enable;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // control
  logic [2:0]  phase;
  logic        issue;
  logic        issue_output;
  logic [3:0]  issue_channel;
  logic [5:0]  issue_bin;
  logic        rot_half;
  logic        div_start;
  logic        div_parity;
  logic [25:0] div_variance;
  logic [29:0] div_prediction;
  logic        div_valid;
  logic        div_busy;
  logic        div_done;
  logic        wb_last;
  logic        kept_write;
  logic [3:0]  kept_channel;
  logic [29:0] kept_prediction;
  logic [25:0] kept_variance;
  logic        inflight;
  logic        host_invalidate;
  logic [3:0]  host_channel;
  logic        host_active;
  logic        clearing;
  logic [8:0]  clear_addr;

  lane_control #(.MULT_COUNT(MULT_COUNT)) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .smp_start      (smp_start_q),
    .smp_output     (smp_output_q),
    .phs_credit     (phs_credit_q),
    .cfg_run        (cfg_run_q),
    .cfg_clear      (cfg_clear_q),
    .cfg_rot_half   (cfg_rot_half_q),
    .cfg_noise      (cfg_noise_q),
    .cfg_p0         (cfg_p0_q),
    .phase          (phase),
    .issue          (issue),
    .issue_output   (issue_output),
    .issue_channel  (issue_channel),
    .issue_bin      (issue_bin),
    .rot_half       (rot_half),
    .div_start      (div_start),
    .div_parity     (div_parity),
    .div_variance   (div_variance),
    .div_prediction (div_prediction),
    .div_valid      (div_valid),
    .div_busy       (div_busy),
    .div_done       (div_done),
    .wb_last        (wb_last),
    .kept_write     (kept_write),
    .kept_channel   (kept_channel),
    .kept_prediction(kept_prediction),
    .kept_variance  (kept_variance),
    .inflight       (inflight),
    .host_invalidate(host_invalidate),
    .host_channel   (host_channel),
    .host_active    (host_active),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .datapath_enable(datapath_enable),
    .smp_channel    (smp_channel),
    .smp_done       (smp_done),
    .stat_busy      (stat_busy),
    .stat_clear_done(stat_clear_done),
    .stat_idle      (stat_idle),
    .stat_valid     (stat_valid)
  );

  assign stat_rot_half = rot_half;

  // reciprocal and channel start values
  logic [1:0][23:0] recip_mantissa;
  logic [1:0][4:0]  recip_length;
  logic [1:0][24:0] innovation;
  logic [1:0]       channel_valid;

  lane_divider u_divider (
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .start         (div_start),
    .parity        (div_parity),
    .variance      (div_variance),
    .prediction    (div_prediction),
    .valid         (div_valid),
    .sample        (smp_sample_q),
    .busy          (div_busy),
    .done          (div_done),
    .recip_mantissa(recip_mantissa),
    .recip_length  (recip_length),
    .innovation    (innovation),
    .channel_valid (channel_valid)
  );

  // datapath
  logic [3:0][63:0] word_dout;
  logic [31:0]      rot_dout;
  logic             wb_valid;
  logic             wb_bank;
  logic [8:0]       wb_addr;
  logic [63:0]      wb_state;
  logic [63:0]      wb_cov;

  lane_datapath #(.MULT_COUNT(MULT_COUNT)) u_datapath (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .phase          (phase),
    .issue          (issue),
    .issue_output   (issue_output),
    .issue_channel  (issue_channel),
    .issue_bin      (issue_bin),
    .word_dout      (word_dout),
    .rot_dout       (rot_dout),
    .recip_mantissa (recip_mantissa),
    .recip_length   (recip_length),
    .innovation     (innovation),
    .channel_valid  (channel_valid),
    .cfg_noise      (cfg_noise_q),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_addr        (wb_addr),
    .wb_state       (wb_state),
    .wb_cov         (wb_cov),
    .wb_last        (wb_last),
    .kept_write     (kept_write),
    .kept_channel   (kept_channel),
    .kept_prediction(kept_prediction),
    .kept_variance  (kept_variance),
    .phs_valid      (phs_valid),
    .phs_first      (phs_first),
    .phs_data       (phs_data),
    .inflight       (inflight)
  );

  // host window
  logic host_pending;
  logic host_grant;

  lane_host u_host (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .req               (host_req_q),
    .write             (host_write_q),
    .sel               (host_sel_q),
    .addr              (host_addr_q),
    .grant             (host_grant),
    .pending           (host_pending),
    .word_dout         (word_dout),
    .rot_dout          (rot_dout),
    .invalidate        (host_invalidate),
    .invalidate_channel(host_channel),
    .active            (host_active),
    .ack               (host_ack),
    .rdata             (host_rdata)
  );

  // BIST
  logic       macro_bist_en;
  logic       macro_bist_men;
  logic       macro_bist_wen;
  logic       macro_bist_ren;
  logic [8:0] macro_bist_addr;
  logic       macro_bist_data;
  logic       function_block;

  lane_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .macro_bist_en  (macro_bist_en),
    .macro_bist_men (macro_bist_men),
    .macro_bist_wen (macro_bist_wen),
    .macro_bist_ren (macro_bist_ren),
    .macro_bist_addr(macro_bist_addr),
    .macro_bist_data(macro_bist_data),
    .function_block (function_block),
    .word_dout      (word_dout),
    .rot_dout       (rot_dout),
    .bist_ready     (bist_ready),
    .bist_fail      (bist_fail)
  );

  // macro interface
  logic [3:0]       word_men;
  logic [3:0]       word_wen;
  logic [3:0]       word_ren;
  logic [3:0][8:0]  word_addr;
  logic [3:0][63:0] word_din;
  logic [3:0][63:0] word_bm;
  logic [3:0][63:0] word_macro_dout;
  logic             rot_men;
  logic             rot_wen;
  logic             rot_ren;
  logic [8:0]       rot_addr;
  logic [31:0]      rot_din;
  logic [31:0]      rot_bm;
  logic [31:0]      rot_macro_dout;

  lane_memory_port u_memory_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .function_block (function_block),
    .macro_bist_en  (macro_bist_en),
    .issue          (issue),
    .issue_channel  (issue_channel),
    .issue_bin      (issue_bin),
    .rot_half       (rot_half),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_addr        (wb_addr),
    .wb_state       (wb_state),
    .wb_cov         (wb_cov),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .cfg_qn         (cfg_qn_q),
    .cfg_p0         (cfg_p0_q),
    .host_pending   (host_pending),
    .host_write     (host_write_q),
    .host_sel       (host_sel_q),
    .host_addr      (host_addr_q),
    .host_wdata     (host_wdata),
    .host_wmask     (host_wmask),
    .host_grant     (host_grant),
    .word_men       (word_men),
    .word_wen       (word_wen),
    .word_ren       (word_ren),
    .word_addr      (word_addr),
    .word_din       (word_din),
    .word_bm        (word_bm),
    .word_macro_dout(word_macro_dout),
    .word_dout      (word_dout),
    .rot_men        (rot_men),
    .rot_wen        (rot_wen),
    .rot_ren        (rot_ren),
    .rot_addr       (rot_addr),
    .rot_din        (rot_din),
    .rot_bm         (rot_bm),
    .rot_macro_dout (rot_macro_dout),
    .rot_dout       (rot_dout)
  );

  sram_512x64 u_state0 (
    .clk(clk), .men(word_men[0]), .wen(word_wen[0]), .ren(word_ren[0]), .addr(word_addr[0]),
    .din(word_din[0]), .bm(word_bm[0]), .dout(word_macro_dout[0]),
    .bist_en(macro_bist_en), .bist_men(macro_bist_men), .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren), .bist_addr(macro_bist_addr), .bist_din({64{macro_bist_data}}),
    .bist_bm({64{1'b1}}));

  sram_512x64 u_state1 (
    .clk(clk), .men(word_men[1]), .wen(word_wen[1]), .ren(word_ren[1]), .addr(word_addr[1]),
    .din(word_din[1]), .bm(word_bm[1]), .dout(word_macro_dout[1]),
    .bist_en(macro_bist_en), .bist_men(macro_bist_men), .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren), .bist_addr(macro_bist_addr), .bist_din({64{macro_bist_data}}),
    .bist_bm({64{1'b1}}));

  sram_512x64 u_cov0 (
    .clk(clk), .men(word_men[2]), .wen(word_wen[2]), .ren(word_ren[2]), .addr(word_addr[2]),
    .din(word_din[2]), .bm(word_bm[2]), .dout(word_macro_dout[2]),
    .bist_en(macro_bist_en), .bist_men(macro_bist_men), .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren), .bist_addr(macro_bist_addr), .bist_din({64{macro_bist_data}}),
    .bist_bm({64{1'b1}}));

  sram_512x64 u_cov1 (
    .clk(clk), .men(word_men[3]), .wen(word_wen[3]), .ren(word_ren[3]), .addr(word_addr[3]),
    .din(word_din[3]), .bm(word_bm[3]), .dout(word_macro_dout[3]),
    .bist_en(macro_bist_en), .bist_men(macro_bist_men), .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren), .bist_addr(macro_bist_addr), .bist_din({64{macro_bist_data}}),
    .bist_bm({64{1'b1}}));

  sram_512x32 u_rot (
    .clk(clk), .men(rot_men), .wen(rot_wen), .ren(rot_ren), .addr(rot_addr),
    .din(rot_din), .bm(rot_bm), .dout(rot_macro_dout),
    .bist_en(macro_bist_en), .bist_men(macro_bist_men), .bist_wen(macro_bist_wen),
    .bist_ren(macro_bist_ren), .bist_addr(macro_bist_addr), .bist_din({32{macro_bist_data}}),
    .bist_bm({32{1'b1}}));

  // mode change guard at every macro
  logic [4:0] macro_quiet;

  assign macro_quiet = ~{rot_men, word_men} & {5{!macro_bist_men}};

  for (genvar m = 0; m < 5; m++) begin : g_guard
    a_guard_before: assert property (@(posedge clk) disable iff (!rst_n)
      (macro_bist_en != $past(macro_bist_en))
      |-> (macro_quiet[m] && $past(macro_quiet[m]) && $past(macro_quiet[m], 2)))
      else $error("macro %0d enabled before a change of A_BIST_EN", m);

    a_guard_after: assert property (@(posedge clk) disable iff (!rst_n)
      ($past(macro_bist_en) != $past(macro_bist_en, 2)) |-> macro_quiet[m])
      else $error("macro %0d enabled after a change of A_BIST_EN", m);
  end

endmodule
