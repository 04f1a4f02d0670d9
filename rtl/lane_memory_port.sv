module lane_memory_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             function_block,
  input  logic             macro_bist_en,

  input  logic             issue,
  input  logic [3:0]       issue_channel,
  input  logic [5:0]       issue_bin,
  input  logic             rot_half,

  input  logic             wb_valid,
  input  logic             wb_bank,
  input  logic [8:0]       wb_addr,
  input  logic [63:0]      wb_state,
  input  logic [63:0]      wb_cov,

  input  logic             clearing,
  input  logic [8:0]       clear_addr,
  input  logic [15:0]      cfg_qn,
  input  logic [15:0]      cfg_p0,

  input  logic             host_pending,
  input  logic             host_write,
  input  logic [2:0]       host_sel,
  input  logic [8:0]       host_addr,
  input  logic [63:0]      host_wdata,
  input  logic [63:0]      host_wmask,
  output logic             host_grant,

  output logic [3:0]       word_men,
  output logic [3:0]       word_wen,
  output logic [3:0]       word_ren,
  output logic [3:0][8:0]  word_addr,
  output logic [3:0][63:0] word_din,
  output logic [3:0][63:0] word_bm,
  input  logic [3:0][63:0] word_macro_dout,
  output logic [3:0][63:0] word_dout,

  output logic             rot_men,
  output logic             rot_wen,
  output logic             rot_ren,
  output logic [8:0]       rot_addr,
  output logic [31:0]      rot_din,
  output logic [31:0]      rot_bm,
  input  logic [31:0]      rot_macro_dout,
  output logic [31:0]      rot_dout
);

  // macros 0 to 3 are state0, state1, cov0, cov1, macro 4 is the rotation table
  logic [3:0] lane_read;
  logic [3:0] lane_write;
  logic [3:0] host_go;
  logic       rot_host_go;
  logic [8:0] read_addr;

  assign read_addr = {issue_channel, issue_bin[5:1]};

  // A register in front of a macro input takes its clock only in a cycle that
  // loads it, and the flops after A_DOUT only in the cycle after a read. A_DOUT
  // changes on a read alone, so they hold the same word as a flop that loads
  // every cycle would. In BIST the read-data flops take every cycle.
  logic [3:0] word_read_done;
  logic       rot_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_read_done <= '0;
      rot_read_done <= 1'b0;
    end else begin
      word_read_done <= word_men & word_ren;
      rot_read_done <= rot_men && rot_ren;
    end
  end

  // The two banks of a pair share their data and mask registers. A lane
  // write reaches one bank a cycle, so a host write waits for both banks.
  logic [3:0]  host_write_go;
  logic [1:0]  pair_lane_write;
  logic [1:0]  pair_host_write;
  logic [63:0] state_din;
  logic [63:0] state_bm;
  logic [63:20] cov_din;
  logic [1:0][19:0] cov_p22;
  logic [63:0] cov_bm;

  for (genvar m = 0; m < 4; m++) begin : g_word
    localparam bit BANK = m[0];

    assign lane_read[m] = issue && (issue_bin[0] == BANK);
    assign lane_write[m] = wb_valid && (wb_bank == BANK);
    assign host_go[m] = host_pending && (host_sel == 3'(m)) && !clearing && !lane_read[m]
                        && !lane_write[m] && !(host_write && wb_valid) && !function_block;
    assign host_write_go[m] = host_go[m] && host_write;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_men[m] <= 1'b0;
        word_wen[m] <= 1'b0;
        word_ren[m] <= 1'b0;
      end else begin
        word_men[m] <= (clearing || lane_read[m] || lane_write[m] || host_go[m]) && !function_block;
        word_wen[m] <= clearing || lane_write[m] || host_write_go[m];
        word_ren[m] <= !clearing && (lane_read[m] || (host_go[m] && !host_write));
      end
    end

    logic address_clk;
    logic dout_clk;

    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (clearing || lane_read[m] || lane_write[m] || host_go[m]),
      .test_enable(test_mode),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (clearing) begin
        word_addr[m] <= clear_addr;
      end else if (lane_read[m]) begin
        word_addr[m] <= read_addr;
      end else if (lane_write[m]) begin
        word_addr[m] <= wb_addr;
      end else begin
        word_addr[m] <= host_addr;
      end
    end

    // first flop after the macro output
    clock_gate u_dout_gate (
      .clk        (clk),
      .enable     (word_read_done[m] || macro_bist_en),
      .test_enable(test_mode),
      .gated_clk  (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      word_dout[m] <= word_macro_dout[m];
    end

    a_read_write: assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_read[m] && lane_write[m]))
      else $error("lane read and write on macro %0d in one cycle", m);
  end

  assign pair_lane_write = {wb_valid, wb_valid};
  assign pair_host_write = {|host_write_go[3:2], |host_write_go[1:0]};

  logic state_data_clk;
  logic cov_data_clk;

  clock_gate u_state_data_gate (
    .clk        (clk),
    .enable     (clearing || pair_lane_write[0] || pair_host_write[0]),
    .test_enable(test_mode),
    .gated_clk  (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    if (clearing) begin
      state_din <= {48'd0, cfg_qn};
      state_bm <= '1;
    end else if (pair_lane_write[0]) begin
      state_din <= wb_state;
      state_bm <= 64'hffff_ffff_ffff_0000;
    end else begin
      state_din <= host_wdata;
      state_bm <= host_wmask;
    end
  end

  clock_gate u_cov_data_gate (
    .clk        (clk),
    .enable     (clearing || pair_lane_write[1] || pair_host_write[1]),
    .test_enable(test_mode),
    .gated_clk  (cov_data_clk)
  );

  // P22 of bin 0 starts at 0
  always_ff @(posedge cov_data_clk) begin
    if (clearing) begin
      cov_din <= {8'd0, cfg_p0, 20'd0};
      cov_p22[0] <= (clear_addr[4:0] == '0) ? 20'd0 : {4'd0, cfg_p0};
      cov_p22[1] <= {4'd0, cfg_p0};
      cov_bm <= '1;
    end else if (pair_lane_write[1]) begin
      cov_din <= wb_cov[63:20];
      cov_p22 <= {2{wb_cov[19:0]}};
      cov_bm <= '1;
    end else begin
      cov_din <= host_wdata[63:20];
      cov_p22 <= {2{host_wdata[19:0]}};
      cov_bm <= host_wmask;
    end
  end

  assign word_din[0] = state_din;
  assign word_din[1] = state_din;
  assign word_din[2] = {cov_din, cov_p22[0]};
  assign word_din[3] = {cov_din, cov_p22[1]};
  assign word_bm[0] = state_bm;
  assign word_bm[1] = state_bm;
  assign word_bm[2] = cov_bm;
  assign word_bm[3] = cov_bm;

  assign rot_host_go = host_pending && (host_sel == 3'd4) && !issue && !function_block;
  assign host_grant = (|host_go) || rot_host_go || (host_pending && host_sel > 3'd4 && !function_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_men <= 1'b0;
      rot_wen <= 1'b0;
      rot_ren <= 1'b0;
    end else begin
      rot_men <= (issue || rot_host_go) && !function_block;
      rot_wen <= rot_host_go && host_write;
      rot_ren <= issue || (rot_host_go && !host_write);
    end
  end

  logic rot_address_clk;
  logic rot_data_clk;
  logic rot_dout_clk;

  clock_gate u_rot_address_gate (
    .clk        (clk),
    .enable     (issue || rot_host_go),
    .test_enable(test_mode),
    .gated_clk  (rot_address_clk)
  );

  always_ff @(posedge rot_address_clk) begin
    if (issue) begin
      rot_addr <= {rot_half, issue_channel[3:2], issue_bin};
    end else begin
      rot_addr <= host_addr;
    end
  end

  clock_gate u_rot_data_gate (
    .clk        (clk),
    .enable     (rot_host_go && host_write),
    .test_enable(test_mode),
    .gated_clk  (rot_data_clk)
  );

  always_ff @(posedge rot_data_clk) begin
    rot_din <= host_wdata[31:0];
    rot_bm <= host_wmask[31:0];
  end

  clock_gate u_rot_dout_gate (
    .clk        (clk),
    .enable     (rot_read_done || macro_bist_en),
    .test_enable(test_mode),
    .gated_clk  (rot_dout_clk)
  );

  always_ff @(posedge rot_dout_clk) begin
    rot_dout <= rot_macro_dout;
  end

endmodule
