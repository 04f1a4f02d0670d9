module lane_datapath #(
  parameter int MULT_COUNT = 5
) (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [2:0]          phase,

  input  logic                issue,
  input  logic                issue_output,
  input  logic [3:0]          issue_channel,
  input  logic [5:0]          issue_bin,

  input  logic [3:0][63:0]    word_dout,
  input  logic [31:0]         rot_dout,

  input  logic [1:0][23:0]    recip_mantissa,
  input  logic [1:0][4:0]     recip_length,
  input  logic [1:0][24:0]    innovation,
  input  logic [1:0]          channel_valid,
  input  logic [63:0]         cfg_noise,

  output logic                wb_valid,
  output logic                wb_bank,
  output logic [8:0]          wb_addr,
  output logic [63:0]         wb_state,
  output logic [63:0]         wb_cov,
  output logic                wb_last,

  output logic                kept_write,
  output logic [3:0]          kept_channel,
  output logic [29:0]         kept_prediction,
  output logic [25:0]         kept_variance,

  output logic                phs_valid,
  output logic                phs_first,
  output logic [47:0]         phs_data,

  output logic                inflight
);

  localparam int T = (17 + MULT_COUNT - 1) / MULT_COUNT;
  localparam int READ_AT = 2;

  // schedule derivation
  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int max3(input int a, input int b, input int c);
    return max2(max2(a, b), c);
  endfunction

  function automatic int max4(input int a, input int b, input int c, input int d);
    return max2(max2(a, b), max2(c, d));
  endfunction

  // Items 0 to 16 give the start cycle of each product, 20 to 36 its
  // multiplier, 40 the write-back cycle W and 41 the phasor cycle.
  function automatic int plan(input int item);
    int start [17];
    int unit [17];
    logic [63:0] taken;
    int ready;
    int slot;
    bit placed;
    int k1_at, k2_at, c_at, s2_at;
    int ip_at, qp_at, p11p_at, p12p_at, p22p_at, d_at;
    int ir_at, qr_at, pr_at, p12r_at;
    int write_at;
    taken = '0;
    k1_at = 0;
    k2_at = 0;
    c_at = 0;
    s2_at = 0;
    ip_at = 0;
    qp_at = 0;
    p11p_at = 0;
    p12p_at = 0;
    p22p_at = 0;
    d_at = 0;
    for (int j = 0; j < 17; j++) begin
      case (j)
        0, 1, 2, 3: ready = READ_AT;
        4, 6, 7: ready = k1_at;
        5, 8: ready = k2_at;
        9, 11: ready = ip_at;
        10, 12: ready = qp_at;
        13: ready = max2(d_at, c_at);
        14: ready = max2(p12p_at, s2_at);
        15: ready = max2(d_at, s2_at);
        default: ready = max2(p12p_at, c_at);
      endcase
      placed = 1'b0;
      start[j] = 0;
      unit[j] = 0;
      for (int t = ready; t < ready + T; t++) begin
        for (int u = 0; u < MULT_COUNT; u++) begin
          slot = u * T + (t % T);
          if (!placed && !taken[slot]) begin
            taken[slot] = 1'b1;
            start[j] = t;
            unit[j] = u;
            placed = 1'b1;
          end
        end
      end
      if (j == 3) begin
        k1_at = start[0] + 5;
        k2_at = start[1] + 5;
        c_at = start[2] + 4;
        s2_at = start[3] + 4;
      end
      if (j == 8) begin
        ip_at = start[4] + 4;
        qp_at = start[5] + 4;
        p11p_at = start[6] + 4;
        p12p_at = start[7] + 4;
        p22p_at = start[8] + 4;
        d_at = max2(p11p_at, p22p_at) + 1;
      end
    end
    ir_at = max2(start[9], start[10]) + 4;
    qr_at = max2(start[11], start[12]) + 4;
    pr_at = max2(start[13], start[14]) + 4;
    p12r_at = max2(start[15], start[16]) + 4;
    write_at = max4(ir_at, qr_at, pr_at, p12r_at) + 1;
    while (write_at % T == 0) begin
      write_at++;
    end
    if (item < 17) begin
      return start[item];
    end
    if (item < 40) begin
      return unit[item-20];
    end
    if (item == 40) begin
      return write_at;
    end
    return max2(ip_at, qp_at) + 1;
  endfunction

  // hold stage that serves a use at cycle use_at of a value present at from
  function automatic int tap(input int from, input int use_at);
    return (use_at <= from) ? 0 : 1 + (use_at - from - 1) / T;
  endfunction

  localparam int S_G1 = plan(0);
  localparam int S_G2 = plan(1);
  localparam int S_CC = plan(2);
  localparam int S_CS = plan(3);
  localparam int S_U1 = plan(4);
  localparam int S_U2 = plan(5);
  localparam int S_V1 = plan(6);
  localparam int S_V2 = plan(7);
  localparam int S_V3 = plan(8);
  localparam int S_R1 = plan(9);
  localparam int S_R2 = plan(10);
  localparam int S_R3 = plan(11);
  localparam int S_R4 = plan(12);
  localparam int S_T1 = plan(13);
  localparam int S_T2 = plan(14);
  localparam int S_T3 = plan(15);
  localparam int S_T4 = plan(16);
  localparam int WRITE_AT = plan(40);
  localparam int PHASOR_AT = plan(41);

  localparam int A_K1 = S_G1 + 5;
  localparam int A_K2 = S_G2 + 5;
  localparam int A_C = S_CC + 4;
  localparam int A_S2 = S_CS + 4;
  localparam int A_IP = S_U1 + 4;
  localparam int A_QP = S_U2 + 4;
  localparam int A_P11P = S_V1 + 4;
  localparam int A_P12P = S_V2 + 4;
  localparam int A_P22P = S_V3 + 4;
  localparam int T_DA = max2(A_P11P, A_P22P);
  localparam int A_DA = T_DA + 1;
  localparam int T_IR = max2(S_R1, S_R2) + 3;
  localparam int T_QR = max2(S_R3, S_R4) + 3;
  localparam int T_PR = max2(S_T1, S_T2) + 3;
  localparam int T_P12R = max2(S_T3, S_T4) + 3;
  localparam int T_PH = PHASOR_AT - 1;
  localparam int T_WB = WRITE_AT - 1;

  // latest use of the channel parameters, checked against the divider
  localparam int PARAM_LAST_USE = max2(S_U1, S_U2);

  localparam int START [17] = '{S_G1, S_G2, S_CC, S_CS, S_U1, S_U2, S_V1, S_V2, S_V3,
                                S_R1, S_R2, S_R3, S_R4, S_T1, S_T2, S_T3, S_T4};

  localparam int UNIT_OF [17] = '{plan(20), plan(21), plan(22), plan(23), plan(24), plan(25),
                                  plan(26), plan(27), plan(28), plan(29), plan(30), plan(31),
                                  plan(32), plan(33), plan(34), plan(35), plan(36)};

  function automatic logic [2:0] phase_of(input int offset);
    return 3'(offset % T);
  endfunction

  // bin tags
  typedef struct packed {
    logic       valid;
    logic       output_pass;
    logic [3:0] channel;
    logic [5:0] bin;
  } tag_t;

  localparam int TAG_STAGES = tap(0, max2(T_WB, T_PH));

  tag_t tag_q;
  tag_t [TAG_STAGES:0] tag_line;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q.valid <= issue;
      tag_q.output_pass <= issue_output;
      tag_q.channel <= issue_channel;
      tag_q.bin <= issue_bin;
    end
  end

  lane_hold #(.WIDTH($bits(tag_t)), .STAGES(TAG_STAGES), .RESET(1'b1)) u_tag_hold (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .test_enable(test_mode),
    .load       (phase == 3'd0),
    .d    (tag_q),
    .q    (tag_line)
  );

  always_comb begin
    inflight = 1'b0;
    for (int k = 0; k <= TAG_STAGES; k++) begin
      inflight = inflight | tag_line[k].valid;
    end
  end

  function automatic logic parity_at(input tag_t tag);
    return tag.channel[0];
  endfunction

  // read words
  logic [63:0] state_word;
  logic [63:0] cov_word;
  logic        read_bank;

  assign read_bank = tag_line[tap(0, READ_AT)].bin[0];
  assign state_word = read_bank ? word_dout[1] : word_dout[0];
  assign cov_word = read_bank ? word_dout[3] : word_dout[2];

  localparam int ST_I = tap(READ_AT, S_U1 + 3);
  localparam int ST_Q = tap(READ_AT, S_U2 + 3);
  localparam int ST_QN = tap(READ_AT, T_DA);
  localparam int ST_P11 = tap(READ_AT, max2(S_G1, S_V1 + 3));
  localparam int ST_P12 = tap(READ_AT, max4(S_G2, S_V2 + 3, S_V3, S_V2));
  localparam int ST_P22 = tap(READ_AT, S_V3 + 3);
  localparam int ST_COS = tap(READ_AT, max4(S_CC, S_CS, S_R1, S_R4));
  localparam int ST_SIN = tap(READ_AT, max4(S_CC, S_CS, S_R2, S_R3));

  logic [ST_I:0][23:0]   i_line;
  logic [ST_Q:0][23:0]   q_line;
  logic [ST_QN:0][15:0]  qn_line;
  logic [ST_P11:0][19:0] p11_line;
  logic [ST_P12:0][19:0] p12_line;
  logic [ST_P22:0][19:0] p22_line;
  logic [ST_COS:0][15:0] cos_line;
  logic [ST_SIN:0][15:0] sin_line;

  logic read_load;
  assign read_load = (phase == phase_of(READ_AT));

  lane_hold #(.WIDTH(24), .STAGES(ST_I)) u_i_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(state_word[63:40]), .q(i_line));
  lane_hold #(.WIDTH(24), .STAGES(ST_Q)) u_q_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(state_word[39:16]), .q(q_line));
  lane_hold #(.WIDTH(16), .STAGES(ST_QN)) u_qn_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(state_word[15:0]), .q(qn_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P11)) u_p11_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(cov_word[59:40]), .q(p11_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P12)) u_p12_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(cov_word[39:20]), .q(p12_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P22)) u_p22_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(cov_word[19:0]), .q(p22_line));
  lane_hold #(.WIDTH(16), .STAGES(ST_COS)) u_cos_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(rot_dout[31:16]), .q(cos_line));
  lane_hold #(.WIDTH(16), .STAGES(ST_SIN)) u_sin_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(read_load), .d(rot_dout[15:0]), .q(sin_line));

  // multipliers
  logic [16:0][24:0] prod_a;
  logic [16:0][19:0] prod_b;
  logic [MULT_COUNT-1:0][24:0] mult_a;
  logic [MULT_COUNT-1:0][19:0] mult_b;
  logic [MULT_COUNT-1:0][44:0] mult_p;
  logic [MULT_COUNT-1:0][16:0] pick;

  for (genvar j = 0; j < 17; j++) begin : g_pick
    for (genvar k = 0; k < MULT_COUNT; k++) begin : g_unit
      assign pick[k][j] = (UNIT_OF[j] == k) && (phase == phase_of(START[j]));
    end
  end

  for (genvar k = 0; k < MULT_COUNT; k++) begin : g_mult
    always_comb begin
      mult_a[k] = '0;
      mult_b[k] = '0;
      for (int j = 0; j < 17; j++) begin
        mult_a[k] = mult_a[k] | ({25{pick[k][j]}} & prod_a[j]);
        mult_b[k] = mult_b[k] | ({20{pick[k][j]}} & prod_b[j]);
      end
    end

    mult_25x20 u_mult (
      .clk    (gated_clk),
      .a      (mult_a[k]),
      .b      (mult_b[k]),
      .product(mult_p[k])
    );
  end

  logic signed [44:0] result [17];

  for (genvar j = 0; j < 17; j++) begin : g_result
    assign result[j] = $signed(mult_p[UNIT_OF[j]]);
  end

  // op results and their hold lines
  logic signed [21:0] shift1_q;
  logic signed [21:0] shift2_q;
  logic signed [19:0] k1_q;
  logic signed [19:0] k2_q;
  logic signed [19:0] c_q;
  logic signed [19:0] s2_q;
  logic signed [23:0] ip_q;
  logic signed [23:0] qp_q;
  logic signed [19:0] p11p_q;
  logic signed [19:0] p12p_q;
  logic signed [19:0] p22p_q;
  logic signed [21:0] d_q;
  logic signed [37:0] aq_q;
  logic signed [23:0] ir_q;
  logic signed [23:0] qr_q;
  logic signed [19:0] p11r_q;
  logic signed [19:0] p22r_q;
  logic signed [19:0] p12r_q;

  localparam int ST_K1 = tap(A_K1, max3(S_U1, S_V1, S_V2));
  localparam int ST_K2 = tap(A_K2, max2(S_U2, S_V3));
  localparam int ST_C = tap(A_C, max2(S_T1, S_T4));
  localparam int ST_S2 = tap(A_S2, max2(S_T2, S_T3));
  localparam int ST_IP = tap(A_IP, max3(S_R1, S_R3, T_PH));
  localparam int ST_QP = tap(A_QP, max3(S_R2, S_R4, T_PH));
  localparam int ST_P11P = tap(A_P11P, T_DA);
  localparam int ST_P22P = tap(A_P22P, T_DA);
  localparam int ST_P12P = tap(A_P12P, max2(S_T2, S_T4));
  localparam int ST_D = tap(A_DA, max2(S_T1, S_T3));
  localparam int ST_AQ = tap(A_DA, T_PR);
  localparam int ST_IR = tap(T_IR + 1, T_WB);
  localparam int ST_QR = tap(T_QR + 1, T_WB);
  localparam int ST_PR = tap(T_PR + 1, T_WB);
  localparam int ST_P12R = tap(T_P12R + 1, T_WB);
  localparam int ST_R1 = tap(S_R1 + 3, T_IR);
  localparam int ST_R2 = tap(S_R2 + 3, T_IR);
  localparam int ST_R3 = tap(S_R3 + 3, T_QR);
  localparam int ST_R4 = tap(S_R4 + 3, T_QR);
  localparam int ST_T1 = tap(S_T1 + 3, T_PR);
  localparam int ST_T2 = tap(S_T2 + 3, T_PR);
  localparam int ST_T3 = tap(S_T3 + 3, T_P12R);
  localparam int ST_T4 = tap(S_T4 + 3, T_P12R);

  logic [ST_K1:0][19:0]   k1_line;
  logic [ST_K2:0][19:0]   k2_line;
  logic [ST_C:0][19:0]    c_line;
  logic [ST_S2:0][19:0]   s2_line;
  logic [ST_IP:0][23:0]   ip_line;
  logic [ST_QP:0][23:0]   qp_line;
  logic [ST_P11P:0][19:0] p11p_line;
  logic [ST_P22P:0][19:0] p22p_line;
  logic [ST_P12P:0][19:0] p12p_line;
  logic [ST_D:0][21:0]    d_line;
  logic [ST_AQ:0][37:0]   aq_line;
  logic [ST_IR:0][23:0]   ir_line;
  logic [ST_QR:0][23:0]   qr_line;
  logic [ST_PR:0][39:0]   pr_line;
  logic [ST_P12R:0][19:0] p12r_line;
  logic [ST_R1:0][44:0]   r1_line;
  logic [ST_R2:0][44:0]   r2_line;
  logic [ST_R3:0][44:0]   r3_line;
  logic [ST_R4:0][44:0]   r4_line;
  logic [ST_T1:0][44:0]   t1_line;
  logic [ST_T2:0][44:0]   t2_line;
  logic [ST_T3:0][44:0]   t3_line;
  logic [ST_T4:0][44:0]   t4_line;

  lane_hold #(.WIDTH(20), .STAGES(ST_K1)) u_k1_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_K1)), .d(k1_q), .q(k1_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_K2)) u_k2_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_K2)), .d(k2_q), .q(k2_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_C)) u_c_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_C)), .d(c_q), .q(c_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_S2)) u_s2_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_S2)), .d(s2_q), .q(s2_line));
  lane_hold #(.WIDTH(24), .STAGES(ST_IP)) u_ip_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_IP)), .d(ip_q), .q(ip_line));
  lane_hold #(.WIDTH(24), .STAGES(ST_QP)) u_qp_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_QP)), .d(qp_q), .q(qp_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P11P)) u_p11p_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_P11P)), .d(p11p_q), .q(p11p_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P22P)) u_p22p_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_P22P)), .d(p22p_q), .q(p22p_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P12P)) u_p12p_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_P12P)), .d(p12p_q), .q(p12p_line));
  lane_hold #(.WIDTH(22), .STAGES(ST_D)) u_d_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_DA)), .d(d_q), .q(d_line));
  lane_hold #(.WIDTH(38), .STAGES(ST_AQ)) u_aq_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(A_DA)), .d(aq_q), .q(aq_line));
  lane_hold #(.WIDTH(24), .STAGES(ST_IR)) u_ir_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(T_IR + 1)), .d(ir_q), .q(ir_line));
  lane_hold #(.WIDTH(24), .STAGES(ST_QR)) u_qr_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(T_QR + 1)), .d(qr_q), .q(qr_line));
  lane_hold #(.WIDTH(40), .STAGES(ST_PR)) u_pr_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(T_PR + 1)), .d({p11r_q, p22r_q}), .q(pr_line));
  lane_hold #(.WIDTH(20), .STAGES(ST_P12R)) u_p12r_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(T_P12R + 1)), .d(p12r_q), .q(p12r_line));

  lane_hold #(.WIDTH(45), .STAGES(ST_R1)) u_r1_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_R1 + 3)), .d(result[9]), .q(r1_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_R2)) u_r2_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_R2 + 3)), .d(result[10]), .q(r2_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_R3)) u_r3_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_R3 + 3)), .d(result[11]), .q(r3_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_R4)) u_r4_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_R4 + 3)), .d(result[12]), .q(r4_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_T1)) u_t1_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_T1 + 3)), .d(result[13]), .q(t1_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_T2)) u_t2_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_T2 + 3)), .d(result[14]), .q(t2_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_T3)) u_t3_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_T3 + 3)), .d(result[15]), .q(t3_line));
  lane_hold #(.WIDTH(45), .STAGES(ST_T4)) u_t4_hold (
    .clk(gated_clk), .rst_n(rst_n), .test_enable(test_mode), .load(phase == phase_of(S_T4 + 3)), .d(result[16]), .q(t4_line));

  // product operands
  tag_t tag_g1;
  tag_t tag_g2;
  tag_t tag_u1;
  tag_t tag_u2;

  assign tag_g1 = tag_line[tap(0, S_G1)];
  assign tag_g2 = tag_line[tap(0, S_G2)];
  assign tag_u1 = tag_line[tap(0, S_U1)];
  assign tag_u2 = tag_line[tap(0, S_U2)];

  logic signed [15:0] cos_cc;
  logic signed [15:0] sin_cc;
  logic signed [15:0] cos_cs;
  logic signed [15:0] sin_cs;

  assign cos_cc = cos_line[tap(READ_AT, S_CC)];
  assign sin_cc = sin_line[tap(READ_AT, S_CC)];
  assign cos_cs = cos_line[tap(READ_AT, S_CS)];
  assign sin_cs = sin_line[tap(READ_AT, S_CS)];

  always_comb begin
    prod_a[0] = {1'b0, recip_mantissa[parity_at(tag_g1)]};
    prod_b[0] = p11_line[tap(READ_AT, S_G1)];
    prod_a[1] = {1'b0, recip_mantissa[parity_at(tag_g2)]};
    prod_b[1] = p12_line[tap(READ_AT, S_G2)];
    prod_a[2] = 25'(17'(cos_cc) - 17'(sin_cc));
    prod_b[2] = 20'(17'(cos_cc) + 17'(sin_cc));
    prod_a[3] = 25'(sin_cs);
    prod_b[3] = 20'(cos_cs);
    prod_a[4] = innovation[parity_at(tag_u1)];
    prod_b[4] = k1_line[tap(A_K1, S_U1)];
    prod_a[5] = innovation[parity_at(tag_u2)];
    prod_b[5] = k2_line[tap(A_K2, S_U2)];
    prod_a[6] = 25'($signed(p11_line[tap(READ_AT, S_V1)]));
    prod_b[6] = k1_line[tap(A_K1, S_V1)];
    prod_a[7] = 25'($signed(p12_line[tap(READ_AT, S_V2)]));
    prod_b[7] = k1_line[tap(A_K1, S_V2)];
    prod_a[8] = 25'($signed(p12_line[tap(READ_AT, S_V3)]));
    prod_b[8] = k2_line[tap(A_K2, S_V3)];
    prod_a[9] = 25'($signed(ip_line[tap(A_IP, S_R1)]));
    prod_b[9] = 20'($signed(cos_line[tap(READ_AT, S_R1)]));
    prod_a[10] = 25'($signed(qp_line[tap(A_QP, S_R2)]));
    prod_b[10] = 20'($signed(sin_line[tap(READ_AT, S_R2)]));
    prod_a[11] = 25'($signed(ip_line[tap(A_IP, S_R3)]));
    prod_b[11] = 20'($signed(sin_line[tap(READ_AT, S_R3)]));
    prod_a[12] = 25'($signed(qp_line[tap(A_QP, S_R4)]));
    prod_b[12] = 20'($signed(cos_line[tap(READ_AT, S_R4)]));
    prod_a[13] = 25'($signed(d_line[tap(A_DA, S_T1)]));
    prod_b[13] = c_line[tap(A_C, S_T1)];
    prod_a[14] = 25'($signed(p12p_line[tap(A_P12P, S_T2)]));
    prod_b[14] = s2_line[tap(A_S2, S_T2)];
    prod_a[15] = 25'($signed(d_line[tap(A_DA, S_T3)]));
    prod_b[15] = s2_line[tap(A_S2, S_T3)];
    prod_a[16] = 25'($signed(p12p_line[tap(A_P12P, S_T4)]));
    prod_b[16] = c_line[tap(A_C, S_T4)];
  end

  // gains
  tag_t tag_shift1;
  tag_t tag_shift2;
  tag_t tag_round1;
  tag_t tag_round2;

  assign tag_shift1 = tag_line[tap(0, S_G1 + 3)];
  assign tag_shift2 = tag_line[tap(0, S_G2 + 3)];
  assign tag_round1 = tag_line[tap(0, S_G1 + 4)];
  assign tag_round2 = tag_line[tap(0, S_G2 + 4)];

  function automatic logic signed [21:0] gain_shift(input logic signed [44:0] product, input logic [4:0] length);
    logic signed [44:0] shifted;
    shifted = product >>> (6'(length) + 6'd3);
    if (shifted > 45'sd2097151) begin
      return 22'sd2097151;
    end
    if (shifted < -45'sd2097152) begin
      return -22'sd2097152;
    end
    return shifted[21:0];
  endfunction

  // halving with round half up completes rsh(g, L + 4)
  function automatic logic signed [21:0] gain_round(input logic signed [21:0] shifted);
    logic signed [22:0] sum;
    sum = 23'(shifted) + 23'sd1;
    return sum[22:1];
  endfunction

  logic signed [21:0] round1;
  logic signed [21:0] round2;

  assign round1 = gain_round(shift1_q);
  assign round2 = gain_round(shift2_q);

  always_ff @(posedge gated_clk) begin
    shift1_q <= gain_shift(result[0], recip_length[parity_at(tag_shift1)]);
    shift2_q <= gain_shift(result[1], recip_length[parity_at(tag_shift2)]);
    if (!channel_valid[parity_at(tag_round1)] || round1 < 0) begin
      k1_q <= '0;
    end else if (round1 > 22'sd262144) begin
      k1_q <= 20'sd262144;
    end else begin
      k1_q <= round1[19:0];
    end
    if (!channel_valid[parity_at(tag_round2)]) begin
      k2_q <= '0;
    end else if (round2 > 22'sd524287) begin
      k2_q <= 20'sd524287;
    end else if (round2 < -22'sd524288) begin
      k2_q <= -20'sd524288;
    end else begin
      k2_q <= round2[19:0];
    end
  end

  // double angle
  logic signed [44:0] cc_round;
  logic signed [44:0] cs_round;

  assign cc_round = (result[2] + 45'sd8192) >>> 14;
  assign cs_round = (result[3] + 45'sd4096) >>> 13;

  always_ff @(posedge gated_clk) begin
    c_q <= cc_round[19:0];
    s2_q <= cs_round[19:0];
  end

  // state and covariance update
  function automatic logic signed [27:0] sum_rsh18(input logic signed [27:0] base, input logic signed [44:0] product, input logic subtract);
    logic signed [27:0] part;
    part = 28'(product >>> 18) + 28'(product[17]);
    return subtract ? base - part : base + part;
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [27:0] value);
    if (value > 28'sd524287) begin
      return 20'sd524287;
    end
    if (value < -28'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [19:0] clamp19(input logic signed [27:0] value);
    if (value > 28'sd524287) begin
      return 20'sd524287;
    end
    if (value < 0) begin
      return '0;
    end
    return value[19:0];
  endfunction

  logic signed [27:0] ip_sum;
  logic signed [27:0] qp_sum;
  logic signed [27:0] p11p_sum;
  logic signed [27:0] p12p_sum;
  logic signed [27:0] p22p_sum;

  assign ip_sum = sum_rsh18(28'($signed(i_line[tap(READ_AT, S_U1 + 3)])), result[4], 1'b0);
  assign qp_sum = sum_rsh18(28'($signed(q_line[tap(READ_AT, S_U2 + 3)])), result[5], 1'b0);
  assign p11p_sum = sum_rsh18(28'($signed(p11_line[tap(READ_AT, S_V1 + 3)])), result[6], 1'b1);
  assign p12p_sum = sum_rsh18(28'($signed(p12_line[tap(READ_AT, S_V2 + 3)])), result[7], 1'b1);
  assign p22p_sum = sum_rsh18(28'($signed(p22_line[tap(READ_AT, S_V3 + 3)])), result[8], 1'b1);

  always_ff @(posedge gated_clk) begin
    ip_q <= sat24(ip_sum);
    qp_q <= sat24(qp_sum);
    p11p_q <= clamp19(p11p_sum);
    p12p_q <= sat20(p12p_sum);
    p22p_q <= clamp19(p22p_sum);
  end

  // A = P11+ + P22+ is folded with the rounding constant and qn
  logic signed [21:0] p11p_da;
  logic signed [21:0] p22p_da;

  assign p11p_da = 22'($signed(p11p_line[tap(A_P11P, T_DA)]));
  assign p22p_da = 22'($signed(p22p_line[tap(A_P22P, T_DA)]));

  always_ff @(posedge gated_clk) begin
    d_q <= p11p_da - p22p_da;
    aq_q <= (38'(p11p_da + p22p_da) <<< 14) + 38'sd16384 + (38'(qn_line[tap(READ_AT, T_DA)]) <<< 15);
  end

  // state rotation
  logic signed [46:0] ir_sum;
  logic signed [46:0] qr_sum;

  assign ir_sum = (47'($signed(r1_line[tap(S_R1 + 3, T_IR)])) - 47'($signed(r2_line[tap(S_R2 + 3, T_IR)])) + 47'sd8192) >>> 14;
  assign qr_sum = (47'($signed(r3_line[tap(S_R3 + 3, T_QR)])) + 47'($signed(r4_line[tap(S_R4 + 3, T_QR)])) + 47'sd8192) >>> 14;

  function automatic logic signed [23:0] sat24_wide(input logic signed [46:0] value);
    if (value > 47'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -47'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    ir_q <= sat24_wide(ir_sum);
    qr_q <= sat24_wide(qr_sum);
  end

  // covariance rotation
  logic signed [47:0] t1_pr;
  logic signed [47:0] t2_pr;
  logic signed [47:0] aq_pr;
  logic signed [47:0] p11r_sum;
  logic signed [47:0] p22r_sum;
  logic signed [47:0] p12r_sum;

  assign t1_pr = 48'($signed(t1_line[tap(S_T1 + 3, T_PR)]));
  assign t2_pr = 48'($signed(t2_line[tap(S_T2 + 3, T_PR)])) <<< 1;
  assign aq_pr = 48'($signed(aq_line[tap(A_DA, T_PR)]));
  assign p11r_sum = (aq_pr + t1_pr - t2_pr) >>> 15;
  assign p22r_sum = (aq_pr - t1_pr + t2_pr) >>> 15;
  assign p12r_sum = (48'($signed(t3_line[tap(S_T3 + 3, T_P12R)])) + (48'($signed(t4_line[tap(S_T4 + 3, T_P12R)])) <<< 1) + 48'sd16384) >>> 15;

  function automatic logic signed [19:0] clamp19_wide(input logic signed [47:0] value);
    if (value > 48'sd524287) begin
      return 20'sd524287;
    end
    if (value < 0) begin
      return '0;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [19:0] sat20_wide(input logic signed [47:0] value);
    if (value > 48'sd524287) begin
      return 20'sd524287;
    end
    if (value < -48'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    p11r_q <= clamp19_wide(p11r_sum);
    p22r_q <= clamp19_wide(p22r_sum);
    p12r_q <= sat20_wide(p12r_sum);
  end

  // write-back, decided one cycle ahead of the macro write
  tag_t        tag_wb;
  logic        wb_bin0;
  logic [23:0] wb_i;
  logic [23:0] wb_q;
  logic [19:0] wb_p11;
  logic [19:0] wb_p22;
  logic [19:0] wb_p12;

  assign tag_wb = tag_line[tap(0, T_WB)];
  assign wb_bin0 = (tag_wb.bin == 6'd0);
  assign wb_i = ir_line[tap(T_IR + 1, T_WB)];
  assign wb_q = wb_bin0 ? '0 : qr_line[tap(T_QR + 1, T_WB)];
  assign {wb_p11, wb_p22} = pr_line[tap(T_PR + 1, T_WB)];
  assign wb_p12 = wb_bin0 ? '0 : p12r_line[tap(T_P12R + 1, T_WB)];

  assign wb_valid = tag_wb.valid && (phase == phase_of(T_WB));
  assign wb_bank = tag_wb.bin[0];
  assign wb_addr = {tag_wb.channel, tag_wb.bin[5:1]};
  assign wb_state = {wb_i, wb_q, 16'd0};
  assign wb_cov = {4'd0, wb_p11, wb_p12, wb_bin0 ? 20'd0 : wb_p22};
  assign wb_last = wb_valid && (tag_wb.channel == 4'd15) && (tag_wb.bin == 6'd63);

  // channel sums
  logic [29:0] sum_prediction_q;
  logic [25:0] sum_variance_q;
  logic [29:0] next_prediction;
  logic [25:0] next_variance;
  logic [15:0] port_noise;

  assign port_noise = cfg_noise[16 * tag_wb.channel[3:2] +: 16];
  assign next_prediction = (wb_bin0 ? 30'd0 : sum_prediction_q) + 30'($signed(wb_i));
  assign next_variance = (wb_bin0 ? 26'(port_noise) : sum_variance_q) + 26'(wb_p11);

  always_ff @(posedge gated_clk) begin
    if (wb_valid) begin
      sum_prediction_q <= next_prediction;
      sum_variance_q <= next_variance;
    end
  end

  assign kept_write = wb_valid && (tag_wb.bin == 6'd63);
  assign kept_channel = tag_wb.channel;
  assign kept_prediction = next_prediction;
  assign kept_variance = (next_variance == '0) ? 26'd1 : next_variance;

  // phasor output
  tag_t tag_ph;

  assign tag_ph = tag_line[tap(0, T_PH)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_valid <= 1'b0;
      phs_first <= 1'b0;
      phs_data <= '0;
    end else begin
      phs_valid <= tag_ph.valid && tag_ph.output_pass && (phase == phase_of(T_PH));
      phs_first <= tag_ph.valid && tag_ph.output_pass && (phase == phase_of(T_PH))
                   && (tag_ph.channel == 4'd0) && (tag_ph.bin == 6'd0);
      if (tag_ph.valid && tag_ph.output_pass && (phase == phase_of(T_PH))) begin
        phs_data <= {ip_line[tap(A_IP, T_PH)], qp_line[tap(A_QP, T_PH)]};
      end
    end
  end

  // checks
  tag_t tag_k1;

  assign tag_k1 = tag_line[tap(0, A_K1)];

  a_gain_range: assert property (@(posedge gated_clk) disable iff (!rst_n)
    (tag_k1.valid && phase == phase_of(A_K1)) |-> (k1_q >= 0 && k1_q <= 20'sd262144))
    else $error("gain K1 out of range: %0d", k1_q);

  a_p11_positive: assert property (@(posedge gated_clk) disable iff (!rst_n)
    wb_valid |-> !wb_cov[59])
    else $error("negative P11 written back");

  a_param_hold: assert property (@(posedge clk) disable iff (!rst_n)
    PARAM_LAST_USE < 24 + T)
    else $error("channel parameters are used after the divider can replace them");

endmodule
