module lane_control #(
  parameter int MULT_COUNT = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              smp_start,
  input  logic              smp_output,
  input  logic              phs_credit,
  input  logic              cfg_run,
  input  logic              cfg_clear,
  input  logic              cfg_rot_half,
  input  logic [63:0]       cfg_noise,
  input  logic [15:0]       cfg_p0,

  output logic [2:0]        phase,
  output logic              issue,
  output logic              issue_output,
  output logic [3:0]        issue_channel,
  output logic [5:0]        issue_bin,
  output logic              rot_half,

  output logic              div_start,
  output logic              div_parity,
  output logic [25:0]       div_variance,
  output logic [29:0]       div_prediction,
  output logic              div_valid,
  input  logic              div_busy,
  input  logic              div_done,

  input  logic              wb_last,
  input  logic              kept_write,
  input  logic [3:0]        kept_channel,
  input  logic [29:0]       kept_prediction,
  input  logic [25:0]       kept_variance,
  input  logic              inflight,

  input  logic              host_invalidate,
  input  logic [3:0]        host_channel,
  input  logic              host_active,

  output logic              clearing,
  output logic [8:0]        clear_addr,
  output logic              datapath_enable,

  output logic [3:0]        smp_channel,
  output logic              smp_done,
  output logic              stat_busy,
  output logic              stat_clear_done,
  output logic              stat_idle,
  output logic [15:0]       stat_valid
);

  localparam int T = (17 + MULT_COUNT - 1) / MULT_COUNT;

  // slot grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 3'(T - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // pass state
  logic       issuing;
  logic       output_pass;
  logic [3:0] channel;
  logic [5:0] bin;
  logic [1:0] params_ready;
  logic       launch_first;
  logic [3:0] credits;
  logic       last_written;
  logic       pass_accept;
  logic       credit_ok;

  // The sample buffer issues a start only while run is 1, and run reaches this lane one cycle after
  // the start does. A start is taken whatever run is now, so that a stop written in that cycle lets
  // the pass finish instead of leaving its bank waiting.
  assign pass_accept = smp_start && !stat_busy && !clearing;
  assign credit_ok = !output_pass || (credits != 4'd0);
  assign issue = issuing && (phase == 3'(T - 1)) && params_ready[channel[0]] && credit_ok;
  assign issue_output = output_pass;
  assign issue_channel = channel;
  assign issue_bin = bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      issuing <= 1'b0;
      output_pass <= 1'b0;
      channel <= '0;
      bin <= '0;
      launch_first <= 1'b0;
      rot_half <= 1'b0;
      last_written <= 1'b0;
      smp_done <= 1'b0;
    end else begin
      launch_first <= pass_accept;
      last_written <= wb_last;
      smp_done <= last_written;
      if (pass_accept) begin
        stat_busy <= 1'b1;
        issuing <= 1'b1;
        output_pass <= smp_output;
        channel <= '0;
        bin <= '0;
        rot_half <= cfg_rot_half;
      end else if (!stat_busy && !cfg_run) begin
        rot_half <= cfg_rot_half;
      end
      if (issue) begin
        bin <= bin + 6'd1;
        if (bin == 6'd63) begin
          channel <= channel + 4'd1;
          if (channel == 4'd15) begin
            issuing <= 1'b0;
          end
        end
      end
      if (last_written) begin
        stat_busy <= 1'b0;
      end
    end
  end

  // reciprocal of channel 0 at the pass start, of channel c + 1 when c begins
  logic [3:0] div_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_start <= 1'b0;
      div_channel <= '0;
      smp_channel <= '0;
      params_ready <= '0;
    end else begin
      div_start <= 1'b0;
      if (pass_accept) begin
        params_ready <= '0;
        smp_channel <= '0;
        div_channel <= '0;
      end
      if (launch_first) begin
        div_start <= 1'b1;
      end
      if (issue && bin == 6'd0 && channel != 4'd15) begin
        div_start <= 1'b1;
        div_channel <= channel + 4'd1;
        smp_channel <= channel + 4'd1;
        params_ready[!channel[0]] <= 1'b0;
      end
      if (div_done) begin
        params_ready[div_channel[0]] <= 1'b1;
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits + 4'(phs_credit) - 4'(issue && output_pass);
    end
  end

  // clear
  logic clear_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= '0;
      clear_finish <= 1'b0;
      stat_clear_done <= 1'b0;
    end else begin
      clear_finish <= 1'b0;
      stat_clear_done <= clear_finish;
      if (cfg_clear && !clearing && !stat_busy) begin
        clearing <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing <= 1'b0;
          clear_finish <= 1'b1;
        end
      end
    end
  end

  // kept values, cleared through the write port in the last 16 clear cycles
  logic [15:0][29:0] prediction;
  logic [15:0][25:0] variance;
  logic              clear_kept;
  logic              kept_enable;
  logic [3:0]        kept_index;
  logic [29:0]       kept_prediction_in;
  logic [25:0]       kept_variance_in;
  logic [25:0]       clear_sum;

  assign clear_kept = clearing && (clear_addr[8:4] == 5'h1f);
  assign clear_sum = {4'd0, cfg_p0, 6'd0} + 26'(cfg_noise[16 * clear_addr[3:2] +: 16]);
  assign kept_enable = clear_kept || kept_write;
  assign kept_index = clear_kept ? clear_addr[3:0] : kept_channel;
  assign kept_prediction_in = clear_kept ? '0 : kept_prediction;
  assign kept_variance_in = !clear_kept ? kept_variance : (clear_sum == '0) ? 26'd1 : clear_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= '0;
    end else begin
      if (kept_enable) begin
        stat_valid[kept_index] <= 1'b1;
      end
      if (host_invalidate) begin
        stat_valid[host_channel] <= 1'b0;
      end
    end
  end

  // Each channel's pair has a clock gate of its own, open only in the cycle
  // that writes it. The reset gives a pass without a clear a defined S.
  for (genvar c = 0; c < 16; c++) begin : g_kept
    logic kept_clk;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (kept_enable && (kept_index == 4'(c))),
      .test_enable(test_mode),
      .gated_clk  (kept_clk)
    );

    always_ff @(posedge kept_clk or negedge rst_n) begin
      if (!rst_n) begin
        prediction[c] <= '0;
        variance[c] <= '0;
      end else begin
        prediction[c] <= kept_prediction_in;
        variance[c] <= kept_variance_in;
      end
    end
  end

  assign div_parity = div_channel[0];
  assign div_variance = variance[div_channel];
  assign div_prediction = prediction[div_channel];
  assign div_valid = stat_valid[div_channel];

  // status
  assign datapath_enable = stat_busy || clearing || inflight || div_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= !stat_busy && !clearing && !host_active && !pass_accept;
    end
  end

  // checks
  a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 4'd8)
    else $error("more than 8 credits held");

  a_credit_issue: assert property (@(posedge clk) disable iff (!rst_n)
    (issue && output_pass) |-> (credits != 4'd0))
    else $error("bin issued in an output pass without a credit");

endmodule
