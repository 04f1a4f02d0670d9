`timescale 1ns/1ps

module calendula_tb;

  localparam int MAX_OPS = 8192;
  localparam int MAX_FRAMES = 320;
  localparam int MAX_SETS = 24;
  localparam int MAX_WINDOW = 256;
  localparam int SET_WORDS = 6144;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_TICK = 8'h05;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_SPI_SETUP = 8'h0A;
  localparam logic [7:0] OP_PIN = 8'h0B;
  localparam logic [7:0] OP_WINCHECK = 8'h0C;
  localparam logic [7:0] OP_BIST = 8'h0D;
  localparam logic [7:0] OP_WORKLOAD = 8'h0E;
  localparam logic [7:0] OP_RESET_BURST = 8'h0F;
  localparam logic [7:0] OP_OUTPUT_COUNT = 8'h10;
  localparam logic [7:0] OP_PARTIAL = 8'h11;
  localparam logic [7:0] OP_MODE_RESET = 8'h12;
  localparam logic [7:0] OP_ORIGIN = 8'h13;
  localparam logic [7:0] OP_AT = 8'h14;
  localparam logic [7:0] OP_TICK_AT = 8'h15;
  localparam logic [7:0] OP_FSYNC_CHECK = 8'h16;

  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_CMD = 7'h02;
  localparam logic [6:0] REG_WIN_RDATA0 = 7'h1A;
  localparam logic [6:0] REG_BIST_CYCLES = 7'h21;
  localparam logic [6:0] REG_SAMPLES = 7'h24;

  real         period_ns;
  logic        clk_in;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        sample_tick;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  wire         bist_fail;
  wire  [7:0]  adc_data;
  wire         adc_sclk;
  wire         adc_fsync;
  wire  [15:0] res_data;
  wire         res_valid;
  wire         res_sof;
  wire         res_clk;

  logic [127:0] script [0:MAX_OPS-1];
  logic [127:0] window [0:MAX_WINDOW-1];
  logic [31:0]  sizes [0:3];
  string        test_name;
  string        cases;
  string        folder;
  logic         cases_loaded = 1'b0;
  int           errors = 0;
  int           pc = 0;

  calendula dut (
    .clk_in      (clk_in),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .sample_tick (sample_tick),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .bist_fail   (bist_fail),
    .adc_data    (adc_data),
    .adc_sclk    (adc_sclk),
    .adc_fsync   (adc_fsync),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .res_clk     (res_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_adc
    adc_model #(.INDEX(k), .MAX_FRAMES(MAX_FRAMES)) u_adc (
      .rst_n     (rst_n),
      .adc_sclk  (adc_sclk),
      .adc_fsync (adc_fsync),
      .adc_data  (adc_data[k])
    );

    initial begin
      wait (cases_loaded);
      u_adc.load({folder, "frames.hex"}, int'(sizes[1]));
    end
  end

  spi_host u_spi (
    .clk      (clk_in),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  result_receiver #(.MAX_SETS(MAX_SETS)) u_receiver (
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .res_clk   (res_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_sof   (res_sof)
  );

  pad_checker u_pads (
    .clk       (clk_in),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .adc_sclk  (adc_sclk),
    .adc_fsync (adc_fsync),
    .res_clk   (res_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_sof   (res_sof),
    .irq       (irq),
    .bist_fail (bist_fail),
    .spi_cs_n  (spi_cs_n),
    .spi_miso  (spi_miso)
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
    real limit_ms;
    limit_ms = 20.0;
    void'($value$plusargs("watchdog_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    $display("BENCH ERROR watchdog: run %s stuck at script operation %0d after %0.3f ms", test_name, pc, limit_ms);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic int total_errors();
    int count;
    count = errors + u_receiver.errors + u_pads.errors;
    count += g_adc[0].u_adc.errors + g_adc[1].u_adc.errors + g_adc[2].u_adc.errors + g_adc[3].u_adc.errors;
    count += g_adc[4].u_adc.errors + g_adc[5].u_adc.errors + g_adc[6].u_adc.errors + g_adc[7].u_adc.errors;
    return count;
  endfunction

  task automatic fail(input string message);
    if (errors < 20)
      $display("BENCH ERROR run %s op %0d at %0.3f us: %s", test_name, pc, $realtime / 1000.0, message);
    errors = errors + 1;
  endtask

  // spi access
  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data, input logic hold);
    logic [15:0] returned;
    u_spi.transfer({1'b1, addr, data}, hold, returned);
    if (returned !== 16'h0000)
      fail($sformatf("spi_miso sent %04h during a write of register %02h", returned, addr));
  endtask

  task automatic spi_read(input logic [6:0] addr, input logic hold, output logic [15:0] data);
    u_spi.transfer({1'b0, addr, 16'h0000}, hold, data);
  endtask

  // a frame request raises adc_fsync at the first adc_sclk fall after the
  // two-stage synchronizer, so within 14 cycles of the tick
  realtime tick_rise = -1.0;

  always @(posedge sample_tick)
    tick_rise = $realtime;

  always @(posedge adc_fsync) begin
    if (rst_n === 1'b1 && (tick_rise < 0.0 || $realtime - tick_rise > 14.0 * period_ns))
      fail($sformatf("adc_fsync rose %0.1f ns after the last tick", $realtime - tick_rise));
  end

  task automatic tick_pulse();
    sample_tick = 1'b1;
    #200.0;
    sample_tick = 1'b0;
  endtask

  // clk edges for timed operations, read only away from an edge
  int      clk_edges = 0;
  realtime clk_edge_time = 0.0;
  int      origin = 0;
  int      fsync_rises = 0;
  int      fsync_edge = 0;
  int      origin_fsync_rises = 0;

  always @(posedge clk_in) begin
    clk_edges++;
    clk_edge_time = $realtime;
  end

  always @(posedge adc_fsync) begin
    #0.5;
    fsync_rises++;
    fsync_edge = clk_edges;
  end

  // returns half a nanosecond after edge target, or at once when the bench is already there
  task automatic wait_edge(input int target);
    if (clk_edges > target)
      fail($sformatf("edge %0d of the origin has passed, the bench is at edge %0d", target - origin, clk_edges - origin));
    while (clk_edges < target) begin
      @(posedge clk_in);
      #0.5;
    end
  endtask

  task automatic mid_cycle();
    if ($realtime < clk_edge_time + period_ns / 2.0)
      #(clk_edge_time + period_ns / 2.0 - $realtime);
  endtask

  // Ticks driven between edges, each first sampled at 1 by edge first + n * pitch and held for
  // width edges. The train runs beside the script, so that ticks meet SPI transactions.
  task automatic tick_train(input int first, input int width, input int count, input int pitch);
    fork
      for (int n = 0; n < count; n++) begin
        wait_edge(first + n * pitch - 1);
        mid_cycle();
        if (sample_tick !== 1'b0)
          fail($sformatf("timed tick at edge %0d of the origin meets a tick still high", first + n * pitch - origin));
        sample_tick = 1'b1;
        wait_edge(first + n * pitch + width - 1);
        mid_cycle();
        sample_tick = 1'b0;
      end
    join_none
  endtask

  task automatic do_poll(input logic [127:0] op);
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] mask;
    realtime     limit;
    logic        done;
    value = op[47:32];
    mask = op[15:0];
    limit = $realtime + real'(op[111:96]) * 1024.0 * period_ns;
    done = 1'b0;
    while (!done) begin
      spi_read(op[70:64], 1'b0, data);
      if (op[113])
        done = (data & mask) >= value;
      else
        done = (data & mask) == value;
      if (!done && $realtime > limit) begin
        fail($sformatf("poll of register %02h timed out, last %04h, waiting for %04h under %04h", op[70:64], data, value, mask));
        done = 1'b1;
      end
    end
  endtask

  task automatic do_window_check(input int index);
    logic [63:0] word;
    logic [15:0] slice;
    logic [63:0] old_word;
    logic [63:0] new_word;
    for (int k = 0; k < 4; k++) begin
      spi_read(REG_WIN_RDATA0 + 7'(k), k < 3, slice);
      word[16*k +: 16] = slice;
    end
    old_word = window[index][127:64];
    new_word = window[index][63:0];
    if (word !== old_word && word !== new_word)
      fail($sformatf("window read %0d gave %016h, expected %016h or %016h", index, word, old_word, new_word));
    else if (old_word !== new_word && word === old_word)
      $display("window read %0d during a pass returned the word before its write-back", index);
    else if (old_word !== new_word)
      $display("window read %0d during a pass returned the word after its write-back", index);
  endtask

  // bist start, and done with its cycle count from the register and from the bench
  realtime bist_start = 0.0;

  task automatic do_bist(input int step);
    logic [15:0] data;
    realtime     not_done;
    realtime     done_at;
    int          lower;
    int          upper;
    int          cycles;
    if (step == 1) begin
      spi_write(REG_CMD, 16'h0002, 1'b0);
      bist_start = u_spi.last_rise;
      return;
    end
    not_done = bist_start;
    done_at = -1.0;
    while (done_at < 0.0) begin
      spi_read(REG_STATUS, 1'b0, data);
      if (data[6])
        done_at = u_spi.address_rise;
      else
        not_done = u_spi.address_rise;
      if (done_at < 0.0 && $realtime - bist_start > 20000.0 * period_ns) begin
        fail("BIST done not seen within 20000 cycles");
        return;
      end
    end
    spi_read(REG_BIST_CYCLES, 1'b0, data);
    cycles = int'(data);
    lower = int'((not_done - bist_start) / period_ns);
    upper = int'((done_at - bist_start) / period_ns) + 1;
    $display("BIST cycles: register %0d, bench sees done between %0d and %0d", cycles, lower, upper);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 6000 || lower > 6000)
      fail($sformatf("BIST took %0d cycles, limit 6000", cycles));
    if (cycles < lower - 32 || cycles > upper + 32)
      fail($sformatf("BIST_CYCLES %0d outside the bench's own count %0d to %0d", cycles, lower, upper));
  endtask

  // throughput and latency at 12.8 kHz
  task automatic do_workload(input logic [127:0] op);
    int          periods;
    real         sample_ns;
    int          first_frame;
    int          decimation;
    int          first_set;
    realtime     start;
    logic [15:0] status;
    logic [15:0] samples;
    int          finished;
    real         rate;
    int          worst;
    int          latency;
    realtime     capture;
    periods = int'(op[95:64]);
    sample_ns = real'(op[63:32]) / 1000.0;
    first_frame = int'(op[31:0]);
    decimation = int'(op[111:96]);
    first_set = u_receiver.received / SET_WORDS;
    @(posedge clk_in);
    #1.7;
    start = $realtime;
    fork
      for (int n = 0; n < periods; n++) begin
        #(start + n * sample_ns - $realtime);
        tick_pulse();
      end
    join_none

    // the window opens at the capture of the first frame's last bit, and the
    // status read is placed so that its register sample falls inside the window
    while (g_adc[0].u_adc.last_launch_edge[first_frame] == 0.0)
      @(posedge clk_in);
    capture = g_adc[0].u_adc.last_launch_edge[first_frame] + 3.0 * period_ns;
    #(capture + periods * sample_ns - 800.0 - 2.0 * period_ns - $realtime);
    spi_read(REG_STATUS, 1'b0, status);
    spi_read(REG_SAMPLES, 1'b0, samples);
    finished = int'(samples) - int'(status[8]);
    if (status[0])
      fail("overrun at 12.8 kHz");
    rate = real'(finished) * 2048.0 / (periods * sample_ns / 1000.0);
    $display("FIGURE mbins_per_s %0.3f", rate);
    if (rate < 26.2)
      fail($sformatf("%0d of %0d passes finished within %0d sample periods", finished, periods, periods));

    worst = -1;
    for (int j = 0; j * decimation < periods; j++) begin
      int set;
      set = first_set + j;
      while (u_receiver.received < set * SET_WORDS + 4)
        @(posedge clk_in);
      capture = g_adc[0].u_adc.last_launch_edge[first_frame + j * decimation] + 3.0 * period_ns;
      for (int lane = 0; lane < 2; lane++) begin
        latency = int'((u_receiver.lane_start[set][lane] - period_ns - capture) / period_ns);
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 400 || worst < 0)
      fail($sformatf("latency %0d cycles, limit 400", worst));
  endtask

  // reset asserted and released inside one chip-select burst
  logic burst_armed = 1'b0;
  int   burst_assert_edge = 0;
  int   burst_release_edge = 0;

  initial begin
    forever begin
      wait (burst_armed);
      wait (u_spi.burst_edges == burst_assert_edge);
      #(u_spi.half_ns / 2.0);
      rst_n = 1'b0;
      wait (u_spi.burst_edges == burst_release_edge - 1);
      #(2.0 * u_spi.half_ns - 3.0);
      rst_n = 1'b1;
      burst_armed = 1'b0;
    end
  end

  task automatic do_reset_burst(input int assert_edge, input int release_edge, input int count);
    burst_assert_edge = assert_edge;
    burst_release_edge = release_edge;
    burst_armed = 1'b1;
    for (int k = 1; k <= count; k++)
      spi_write(script[pc + k][70:64], script[pc + k][47:32], k < count);
    pc = pc + count;
    if (burst_armed)
      fail("reset inside the burst did not happen");
  endtask

  // reset in either mode, timed by the first rise of adc_sclk after the release
  int sclk_reference = -1;

  task automatic do_mode_reset(input logic [127:0] op);
    int edges;
    @(posedge clk_in);
    #2.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk_in);
    test_mode = op[32];
    repeat (int'(op[95:64])) @(posedge clk_in);
    #3.3;
    rst_n = 1'b1;
    edges = 0;
    while (edges < 32) begin
      @(posedge clk_in);
      edges++;
      #0.5;
      if (adc_sclk === 1'b1)
        break;
    end
    $display("adc_sclk rises at edge %0d after the reset release, test_mode %b", edges, test_mode);
    if (op[112]) begin
      sclk_reference = edges;
    end else if (sclk_reference < 0) begin
      fail("no reference release before a timed reset");
    end else if (edges - sclk_reference != int'($signed(op[31:0]))) begin
      fail($sformatf("adc_sclk rises %0d edges after the release, expected %0d", edges, sclk_reference + int'($signed(op[31:0]))));
    end
    repeat (8) @(posedge clk_in);
  endtask

  task automatic execute(input logic [127:0] op);
    logic [15:0] data;
    logic [15:0] mask;
    int          count;
    case (op[127:120])
      OP_WRITE:
        spi_write(op[70:64], op[47:32], op[112]);
      OP_READ: begin
        spi_read(op[70:64], op[112], data);
        mask = op[15:0];
        if ((data & mask) !== (op[47:32] & mask))
          fail($sformatf("register %02h read %04h, expected %04h under mask %04h", op[70:64], data, op[47:32], mask));
      end
      OP_POLL:
        do_poll(op);
      OP_WAIT:
        repeat (int'(op[95:64])) @(posedge clk_in);
      OP_TICK: begin
        @(posedge clk_in);
        #3.3;
        tick_pulse();
      end
      OP_WAIT_WORDS: begin
        count = 0;
        while (u_receiver.received < int'(op[95:64]) && count < 500000) begin
          @(posedge clk_in);
          count++;
        end
        if (count >= 500000)
          fail($sformatf("result word %0d did not arrive", op[95:64]));
      end
      OP_RESET: begin
        @(posedge clk_in);
        #2.1;
        rst_n = 1'b0;
        repeat (int'(op[95:64])) @(posedge clk_in);
        #3.3;
        rst_n = 1'b1;
        if (op[112]) begin
          #1.0;
          tick_pulse();
        end
        repeat (8) @(posedge clk_in);
      end
      OP_SPI_SETUP:
        if (op[112])
          u_spi.setup_clocked(int'(op[95:64]), real'(op[63:32]) / 1000.0);
        else
          u_spi.setup(real'(op[95:64]) / 1000.0, real'(op[63:32]) / 1000.0);
      OP_PIN: begin
        data[0] = op[95:64] == 0 ? irq : bist_fail;
        if (data[0] !== op[32])
          fail($sformatf("pin %s is %b, expected %b", op[95:64] == 0 ? "irq" : "bist_fail", data[0], op[32]));
      end
      OP_WINCHECK:
        do_window_check(int'(op[95:64]));
      OP_BIST:
        do_bist(int'(op[95:64]));
      OP_WORKLOAD:
        do_workload(op);
      OP_RESET_BURST:
        do_reset_burst(int'(op[95:64]), int'(op[63:32]), int'(op[31:0]));
      OP_PARTIAL:
        u_spi.transfer_bits(op[87:64], int'(op[63:32]), op[112], data);
      OP_MODE_RESET:
        do_mode_reset(op);
      OP_ORIGIN: begin
        @(posedge adc_sclk);
        #1.0;
        origin = clk_edges;
        origin_fsync_rises = fsync_rises;
      end
      OP_AT: begin
        #0.5;
        wait_edge(origin + int'(op[95:64]) - 1);
      end
      OP_TICK_AT:
        tick_train(origin + int'(op[95:64]), int'(op[63:32]), int'(op[31:0]), int'(op[111:96]));
      OP_FSYNC_CHECK: begin
        count = fsync_rises - origin_fsync_rises;
        if (count != int'(op[95:64]) || (count > 0 && fsync_edge - origin != int'(op[63:32])))
          fail($sformatf("adc_fsync rose %0d times since the origin, last at edge %0d; expected %0d, last at edge %0d",
                         count, fsync_edge - origin, op[95:64], op[63:32]));
      end
      OP_OUTPUT_COUNT: begin
        repeat (64) @(posedge clk_in);
        if (u_receiver.received != int'(op[95:64]))
          fail($sformatf("%0d result words received, the model expects %0d", u_receiver.received, op[95:64]));
      end
      default:
        fail($sformatf("unknown script operation %02h", op[127:120]));
    endcase
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    sample_tick = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/";
    folder = {cases, test_name, "/"};
    for (int k = 0; k < 4; k++)
      sizes[k] = '0;
    $readmemh({folder, "sizes.hex"}, sizes);
    if (sizes[0] == 0 || sizes[0] > MAX_OPS) begin
      $display("BENCH ERROR no case data for run %s in %s", test_name, folder);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "script.hex"}, script);
    if (sizes[3] > 0)
      $readmemh({folder, "window.hex"}, window);
    u_receiver.load({folder, "expect.hex"}, int'(sizes[2]), test_name);
    cases_loaded = 1'b1;

    repeat (10) @(posedge clk_in);
    #2.9;
    rst_n = 1'b1;
    repeat (10) @(posedge clk_in);

    while (script[pc][127:120] != OP_END && pc < int'(sizes[0]) && total_errors() < 20) begin
      execute(script[pc]);
      pc = pc + 1;
    end

    // stray words after the last set are errors too
    repeat (2000) @(posedge clk_in);
    if (u_receiver.received != int'(sizes[2]))
      fail($sformatf("%0d of %0d expected result words received", u_receiver.received, sizes[2]));
    $display("run %s: %0d operations, %0d result words checked, %0d sets cut by reset",
             test_name, pc, u_receiver.received, u_receiver.aborted);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
