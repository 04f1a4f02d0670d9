module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic        run,
  output logic        run_start,
  output logic [4:0]  decim,
  output logic        clearing,
  input  logic [1:0]  overrun,
  input  logic        busy,
  input  logic        smp_start,
  input  logic [15:0] samples,

  output logic        cfg_clear,
  output logic        cfg_rot_half,
  output logic [63:0] cfg_noise0,
  output logic [63:0] cfg_noise1,
  output logic [15:0] cfg_p0,
  output logic [15:0] cfg_qn,
  input  logic [1:0]  lane_idle,
  input  logic [1:0]  lane_clear_done,
  input  logic [15:0] lane_valid0,
  input  logic [15:0] lane_valid1,

  output logic [1:0]  host_req,
  output logic        host_write,
  output logic [2:0]  host_sel,
  output logic [8:0]  host_addr,
  output logic [63:0] host_wdata,
  output logic [63:0] host_wmask,
  input  logic [1:0]  host_ack,
  input  logic [63:0] host_rdata0,
  input  logic [63:0] host_rdata1,

  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [9:0]  bist_flags,
  input  logic [15:0] bist_cycles
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h04;
  localparam logic [6:0] ADDR_DECIM = 7'h05;
  localparam logic [6:0] ADDR_ROT_HALF = 7'h06;
  localparam logic [6:0] ADDR_P0 = 7'h07;
  localparam logic [6:0] ADDR_WIN_ADDR = 7'h10;
  localparam logic [6:0] ADDR_WIN_WRITE = 7'h19;
  localparam logic [6:0] ADDR_WIN_STAT = 7'h1E;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h20;
  localparam logic [6:0] ADDR_BIST_CYCLES = 7'h21;
  localparam logic [6:0] ADDR_VALID0 = 7'h22;
  localparam logic [6:0] ADDR_VALID1 = 7'h23;
  localparam logic [6:0] ADDR_SAMPLES = 7'h24;
  localparam logic [6:0] ADDR_QN = 7'h25;
  localparam logic [6:0] ADDR_LOST = 7'h26;
  localparam logic [6:0] ADDR_REV = 7'h30;
  localparam logic [6:0] ADDR_IRQ_CFG = 7'h31;

  // revision
  localparam logic [7:0] BASE_REVISION = 8'h15;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  // pin synchronizers
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;
  logic sck_last;
  logic sck_rise;
  logic sck_fall;

  sync_2ff u_sck_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sck),
    .q     (sck_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_cs_n_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  sync_2ff u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  assign sck_rise = sck_sync && !sck_last;
  assign sck_fall = !sck_sync && sck_last;

  // arming
  // the first two values out of the cs_n synchronizer are its reset value, so four highs
  // in a row prove that the pin itself was high for two cycles
  logic       armed;
  logic [1:0] high_count;
  logic       selected;

  assign selected = armed && !cs_n_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last <= 1'b0;
      armed <= 1'b0;
      high_count <= 2'd0;
    end else begin
      sck_last <= sck_sync;
      if (!cs_n_sync) begin
        high_count <= 2'd0;
      end else if (high_count != 2'd3) begin
        high_count <= high_count + 2'd1;
      end
      if (cs_n_sync && (high_count == 2'd3)) begin
        armed <= 1'b1;
      end
    end
  end

  // serial frame
  logic [22:0] shift_in;
  logic [4:0]  bit_count;
  logic        write_strobe;
  logic        read_load;
  logic        read_phase;
  logic [15:0] read_shift;
  logic [15:0] read_value;
  logic [6:0]  write_addr;
  logic [15:0] write_data;

  assign write_addr = shift_in[22:16];
  assign write_data = shift_in[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= 23'd0;
      bit_count <= 5'd0;
      write_strobe <= 1'b0;
      read_load <= 1'b0;
    end else begin
      write_strobe <= selected && sck_rise && (bit_count == 5'd23) && shift_in[22];
      read_load <= selected && sck_rise && (bit_count == 5'd7) && !shift_in[6];
      if (!selected) begin
        bit_count <= 5'd0;
      end else if (sck_rise) begin
        shift_in <= {shift_in[21:0], mosi_sync};
        bit_count <= (bit_count == 5'd23) ? 5'd0 : bit_count + 5'd1;
      end
    end
  end

  // read data goes out after each falling edge of the data phase and is 0 elsewhere
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      read_shift <= 16'd0;
      spi_miso <= 1'b0;
    end else if (!selected) begin
      read_phase <= 1'b0;
      spi_miso <= 1'b0;
    end else if (read_load) begin
      read_phase <= 1'b1;
      read_shift <= read_value;
    end else if (sck_fall) begin
      if (read_phase && (bit_count != 5'd0)) begin
        spi_miso <= read_shift[15];
        read_shift <= {read_shift[14:0], 1'b0};
      end else begin
        read_phase <= 1'b0;
        spi_miso <= 1'b0;
      end
    end
  end

  // register decode
  logic wr_ctrl;
  logic wr_cmd;
  logic wr_status;
  logic wr_win_addr;
  logic wr_win_write;
  logic wr_wdata0;

  assign wr_ctrl = write_strobe && (write_addr == ADDR_CTRL);
  assign wr_cmd = write_strobe && (write_addr == ADDR_CMD);
  assign wr_status = write_strobe && (write_addr == ADDR_STATUS);
  assign wr_win_addr = write_strobe && (write_addr == ADDR_WIN_ADDR);
  assign wr_win_write = write_strobe && (write_addr == ADDR_WIN_WRITE);
  assign wr_wdata0 = write_strobe && (write_addr == 7'h11);

  // configuration registers
  logic        tables_valid;
  logic [7:0]  irq_en;
  logic        rot_half;
  logic [15:0] p0;
  logic [15:0] qn;
  logic [15:0] noise [8];
  logic [14:0] win_addr;
  logic [15:0] win_wdata [4];
  logic [15:0] win_mask [4];
  logic [15:0] win_rdata [4];
  logic [15:0] plain [18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_en <= 8'd0;
      decim <= 5'd2;
      rot_half <= 1'b0;
    end else if (write_strobe) begin
      if (write_addr == ADDR_IRQ_EN) begin
        irq_en <= write_data[7:0];
      end
      if (write_addr == ADDR_DECIM) begin
        if (write_data < 16'd2) begin
          decim <= 5'd2;
        end else if (write_data > 16'd16) begin
          decim <= 5'd16;
        end else begin
          decim <= write_data[4:0];
        end
      end
      if (write_addr == ADDR_ROT_HALF) begin
        rot_half <= write_data[0];
      end
    end
  end

  // plain 16-bit registers
  // P0 and R0 to R7 lie at 0x07 to 0x0F, WIN_WDATA0 to 3 and WIN_MASK0 to 3 at 0x11 to 0x18, QN at 0x25
  // each has a clock gate in place of a hold mux on every bit, open during reset
  for (genvar i = 0; i < 18; i++) begin : g_plain
    localparam logic [6:0] ADDRESS = (i < 9) ? 7'(7 + i) : (i < 17) ? 7'(8 + i) : ADDR_QN;
    localparam logic [15:0] RESET_VALUE = (i < 9) ? 16'h0100 : (i == 17) ? 16'h0010 : 16'h0000;
    logic        write_clk;
    logic [15:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_strobe && (write_addr == ADDRESS))),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= write_data;
      end
    end

    assign plain[i] = value;
  end

  assign p0 = plain[0];
  assign qn = plain[17];

  for (genvar i = 0; i < 8; i++) begin : g_noise
    assign noise[i] = plain[1 + i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign win_wdata[i] = plain[9 + i];
    assign win_mask[i] = plain[13 + i];
  end

  assign cfg_rot_half = rot_half;
  assign cfg_p0 = p0;
  assign cfg_qn = qn;
  assign cfg_noise0 = {noise[3], noise[2], noise[1], noise[0]};
  assign cfg_noise1 = {noise[7], noise[6], noise[5], noise[4]};
  assign host_wdata = {win_wdata[3], win_wdata[2], win_wdata[1], win_wdata[0]};
  assign host_wmask = {win_mask[3], win_mask[2], win_mask[1], win_mask[0]};

  // run, clear and bist control
  logic       stopped;
  logic [1:0] clear_left;
  logic [1:0] clear_pending;
  logic       half_in_use;
  logic       swap_pending;
  logic       win_busy;
  logic       clear_accept;
  logic       bist_accept;
  logic [7:0] sticky;
  logic [7:0] sticky_set;
  logic       window_refused;
  logic       rotation_refused;

  assign stopped = !run && !busy && !clearing;
  assign swap_pending = (rot_half != half_in_use);
  assign win_busy = |host_req;
  assign clear_left = clear_pending & ~lane_clear_done;
  assign clearing = |clear_pending;
  assign clear_accept = wr_cmd && write_data[0] && stopped && !bist_running;
  // a clear and a bist start in one write leave the lanes busy for the bist, so the bist is refused
  assign bist_accept = wr_cmd && write_data[1] && !write_data[0] && stopped && (&lane_idle) && !win_busy && !bist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_start <= 1'b0;
      tables_valid <= 1'b0;
      cfg_clear <= 1'b0;
      bist_start <= 1'b0;
      clear_pending <= 2'b00;
      half_in_use <= 1'b0;
    end else begin
      run_start <= 1'b0;
      cfg_clear <= clear_accept;
      bist_start <= bist_accept;

      if (wr_ctrl) begin
        tables_valid <= write_data[1];
        if (!write_data[0]) begin
          run <= 1'b0;
        end else if (!run && write_data[1] && !bist_running) begin
          run <= 1'b1;
          run_start <= 1'b1;
        end
      end
      if (bist_accept) begin
        tables_valid <= 1'b0;
      end

      if (clear_accept) begin
        clear_pending <= 2'b11;
      end else begin
        clear_pending <= clear_left;
      end

      if (smp_start || stopped) begin
        half_in_use <= rot_half;
      end
    end
  end

  // status
  always_comb begin
    sticky_set = 8'd0;
    sticky_set[0] = |overrun;
    sticky_set[1] = wr_ctrl && write_data[0] && !run && (!write_data[1] || bist_running);
    sticky_set[2] = wr_cmd && write_data[0] && !clear_accept;
    sticky_set[3] = wr_cmd && write_data[1] && !bist_accept;
    sticky_set[4] = window_refused;
    sticky_set[5] = rotation_refused;
    sticky_set[6] = bist_done;
    sticky_set[7] = clearing && (clear_left == 2'b00);
  end

  // interrupt polarity
  logic irq_active_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_active_low <= 1'b0;
    end else if (write_strobe && (write_addr == ADDR_IRQ_CFG)) begin
      irq_active_low <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 8'd0;
      irq <= 1'b0;
    end else begin
      if (wr_status) begin
        sticky <= (sticky & ~write_data[7:0]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
      irq <= (|(sticky & irq_en)) ^ irq_active_low;
    end
  end

  // lost frame count
  // a clearing write and events in one cycle leave the count of those events
  logic [15:0] lost;
  logic [15:0] lost_base;
  logic [16:0] lost_sum;

  assign lost_base = (wr_status && write_data[0]) ? 16'd0 : lost;
  assign lost_sum = {1'b0, lost_base} + {16'd0, overrun[0]} + {16'd0, overrun[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 16'd0;
    end else begin
      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // host window
  // host_wdata and host_wmask come straight from the registers, which is safe because a write
  // is served within 2T cycles while the next SPI transaction needs hundreds of cycles
  logic       read_request;
  logic       write_request;
  logic       common_refuse;
  logic       write_refuse;
  logic       read_accept;
  logic       write_accept;
  logic       read_live;
  logic       read_lane;
  logic       read_done;
  logic       ready;
  logic [2:0] write_sel;

  assign read_request = wr_win_addr;
  assign write_request = wr_win_write || (wr_wdata0 && win_addr[14]);
  assign write_sel = win_addr[11:9];
  assign common_refuse = win_busy || bist_running;
  assign read_accept = read_request && !common_refuse && (write_data[11:9] < 3'd5);
  assign rotation_refused = write_request && !common_refuse && (write_sel == 3'd4) && !stopped && ((win_addr[8] == half_in_use) || swap_pending);
  assign write_refuse = common_refuse || (write_sel > 3'd4) || ((write_sel < 3'd4) && !stopped) || rotation_refused;
  assign write_accept = write_request && !write_refuse;
  assign window_refused = (read_request && !read_accept) || (write_request && write_refuse);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_addr <= 15'd0;
      host_req <= 2'b00;
      host_write <= 1'b0;
      host_sel <= 3'd0;
      host_addr <= 9'd0;
      read_live <= 1'b0;
      read_lane <= 1'b0;
      ready <= 1'b0;
    end else begin
      host_req <= host_req & ~host_ack;

      if (wr_win_addr) begin
        win_addr <= write_data[14:0];
        ready <= 1'b0;
        read_live <= 1'b0;
      end

      if (read_accept) begin
        host_req <= write_data[12] ? 2'b10 : 2'b01;
        host_write <= 1'b0;
        host_sel <= write_data[11:9];
        host_addr <= write_data[8:0];
        read_lane <= write_data[12];
        read_live <= 1'b1;
      end

      if (write_accept) begin
        host_write <= 1'b1;
        host_sel <= write_sel;
        host_addr <= win_addr[8:0];
        if (win_addr[13]) begin
          host_req <= 2'b11;
        end else begin
          host_req <= win_addr[12] ? 2'b10 : 2'b01;
        end
        if (win_addr[14]) begin
          win_addr[8:0] <= win_addr[8:0] + 9'd1;
        end
      end

      if (read_done) begin
        ready <= 1'b1;
        read_live <= 1'b0;
      end
    end
  end

  // read data holding register
  // a read that was overtaken by a refused WIN_ADDR write leaves ready at 0
  logic read_clk;

  assign read_done = !host_write && read_live && host_ack[read_lane];

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || read_done),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        win_rdata[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        win_rdata[i] <= read_lane ? host_rdata1[16 * i +: 16] : host_rdata0[16 * i +: 16];
      end
    end
  end

  // metal revision
  logic [3:0] metal_revision;

  metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .value (metal_revision)
  );

  // read mux
  always_comb begin
    read_value = 16'd0;
    case (shift_in[6:0])
      ADDR_ID: read_value = 16'hCA1D;
      ADDR_CTRL: read_value = {14'd0, tables_valid, run};
      ADDR_STATUS: read_value = {1'b0, run, tables_valid, swap_pending, half_in_use, bist_running, clearing, busy, sticky};
      ADDR_IRQ_EN: read_value = {8'd0, irq_en};
      ADDR_DECIM: read_value = {11'd0, decim};
      ADDR_ROT_HALF: read_value = {15'd0, rot_half};
      ADDR_P0: read_value = p0;
      7'h08: read_value = noise[0];
      7'h09: read_value = noise[1];
      7'h0A: read_value = noise[2];
      7'h0B: read_value = noise[3];
      7'h0C: read_value = noise[4];
      7'h0D: read_value = noise[5];
      7'h0E: read_value = noise[6];
      7'h0F: read_value = noise[7];
      ADDR_WIN_ADDR: read_value = {1'b0, win_addr};
      7'h11: read_value = win_wdata[0];
      7'h12: read_value = win_wdata[1];
      7'h13: read_value = win_wdata[2];
      7'h14: read_value = win_wdata[3];
      7'h15: read_value = win_mask[0];
      7'h16: read_value = win_mask[1];
      7'h17: read_value = win_mask[2];
      7'h18: read_value = win_mask[3];
      7'h1A: read_value = win_rdata[0];
      7'h1B: read_value = win_rdata[1];
      7'h1C: read_value = win_rdata[2];
      7'h1D: read_value = win_rdata[3];
      ADDR_WIN_STAT: read_value = {14'd0, win_busy, ready};
      ADDR_BIST_FAIL: read_value = {6'd0, bist_flags};
      ADDR_BIST_CYCLES: read_value = bist_cycles;
      ADDR_VALID0: read_value = lane_valid0;
      ADDR_VALID1: read_value = lane_valid1;
      ADDR_SAMPLES: read_value = samples;
      ADDR_QN: read_value = qn;
      ADDR_LOST: read_value = lost;
      ADDR_REV: read_value = {BASE_REVISION, 4'd0, metal_revision};
      ADDR_IRQ_CFG: read_value = {15'd0, irq_active_low};
      default: read_value = 16'd0;
    endcase
  end

endmodule
