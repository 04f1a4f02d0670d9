module calendula (
  input  wire        clk_in,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        sample_tick,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  output wire        bist_fail,
  input  wire [7:0]  adc_data,
  output wire        adc_sclk,
  output wire        adc_fsync,
  output wire [15:0] res_data,
  output wire        res_valid,
  output wire        res_sof,
  output wire        res_clk
);

  // pad side nets
  wire        clk_in_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        sample_tick_core;
  wire        spi_sck_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        irq_core;
  wire        bist_fail_core;
  wire [7:0]  adc_data_core;
  wire        adc_sclk_core;
  wire        adc_fsync_core;
  wire [15:0] res_data_core;
  wire        res_valid_core;
  wire        res_sof_core;
  wire        res_clk_core;

  // north pads
  sg13g2_IOPadIn u_pad_clk_in (.pad(clk_in), .p2c(clk_in_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_sample_tick (.pad(sample_tick), .p2c(sample_tick_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // west pads
  sg13g2_IOPadIn u_pad_adc_data0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
  sg13g2_IOPadIn u_pad_adc_data1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
  sg13g2_IOPadIn u_pad_adc_data2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
  sg13g2_IOPadIn u_pad_adc_data3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
  sg13g2_IOPadIn u_pad_adc_data4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
  sg13g2_IOPadIn u_pad_adc_data5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
  sg13g2_IOPadIn u_pad_adc_data6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
  sg13g2_IOPadIn u_pad_adc_data7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_adc_sclk (.pad(adc_sclk), .c2p(adc_sclk_core));
  sg13g2_IOPadOut16mA u_pad_adc_fsync (.pad(adc_fsync), .c2p(adc_fsync_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // east pads
  sg13g2_IOPadOut30mA u_pad_res_data0 (.pad(res_data[0]), .c2p(res_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_res_data1 (.pad(res_data[1]), .c2p(res_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_res_data2 (.pad(res_data[2]), .c2p(res_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_res_data3 (.pad(res_data[3]), .c2p(res_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_res_data4 (.pad(res_data[4]), .c2p(res_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_res_data5 (.pad(res_data[5]), .c2p(res_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_res_data6 (.pad(res_data[6]), .c2p(res_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_res_data7 (.pad(res_data[7]), .c2p(res_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_res_data8 (.pad(res_data[8]), .c2p(res_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_res_data9 (.pad(res_data[9]), .c2p(res_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_res_data10 (.pad(res_data[10]), .c2p(res_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_res_data11 (.pad(res_data[11]), .c2p(res_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_res_data12 (.pad(res_data[12]), .c2p(res_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_res_data13 (.pad(res_data[13]), .c2p(res_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_res_data14 (.pad(res_data[14]), .c2p(res_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_res_data15 (.pad(res_data[15]), .c2p(res_data_core[15]));
  sg13g2_IOPadOut30mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_core));
  sg13g2_IOPadOut30mA u_pad_res_sof (.pad(res_sof), .c2p(res_sof_core));
  sg13g2_IOPadOut30mA u_pad_res_clk (.pad(res_clk), .c2p(res_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  // south pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // clock and reset
  wire clk;
  wire core_rst_n;

  assign clk = clk_in_core;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pad (rst_n_core),
    .test_mode (test_mode_core),
    .rst_n     (core_rst_n)
  );

  // adc frames
  wire       run;
  wire       frame_start;
  wire       frame_end;
  wire       cap_valid;
  wire [1:0] cap_slot;
  wire [7:0] cap_bits;
  wire       tick_overrun;

  adc_receiver u_adc_receiver (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .sample_tick  (sample_tick_core),
    .adc_data     (adc_data_core),
    .adc_sclk     (adc_sclk_core),
    .adc_fsync    (adc_fsync_core),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .cap_valid    (cap_valid),
    .cap_slot     (cap_slot),
    .cap_bits     (cap_bits),
    .tick_overrun (tick_overrun)
  );

  // sample banks
  wire        run_start;
  wire [4:0]  decim;
  wire        clearing;
  wire        smp_start;
  wire        smp_output;
  wire [3:0]  smp_channel0;
  wire [3:0]  smp_channel1;
  wire [23:0] smp_sample0;
  wire [23:0] smp_sample1;
  wire [1:0]  smp_done;
  wire [1:0]  stat_busy;
  wire        discard;
  wire        busy;
  wire [15:0] samples;

  sample_buffer u_sample_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_core),
    .run          (run),
    .run_start    (run_start),
    .decim        (decim),
    .clearing     (clearing),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .cap_valid    (cap_valid),
    .cap_slot     (cap_slot),
    .cap_bits     (cap_bits),
    .lane_busy    (stat_busy),
    .lane_done    (smp_done),
    .smp_channel0 (smp_channel0),
    .smp_channel1 (smp_channel1),
    .smp_start    (smp_start),
    .smp_output   (smp_output),
    .smp_sample0  (smp_sample0),
    .smp_sample1  (smp_sample1),
    .discard      (discard),
    .busy         (busy),
    .samples      (samples)
  );

  // result port
  wire [1:0]  phs_valid;
  wire        phs_first0;
  wire [47:0] phs_data0;
  wire [47:0] phs_data1;
  wire        phs_credit;
  wire [15:0] result_word;

  result_port u_result_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode_core),
    .phs_valid0 (phs_valid[0]),
    .phs_first0 (phs_first0),
    .phs_data0  (phs_data0),
    .phs_valid1 (phs_valid[1]),
    .phs_data1  (phs_data1),
    .phs_credit (phs_credit),
    .res_data   (result_word),
    .res_valid  (res_valid_core),
    .res_sof    (res_sof_core),
    .res_clk    (res_clk_core)
  );

  // host registers
  wire        cfg_clear;
  wire        cfg_rot_half;
  wire [63:0] cfg_noise0;
  wire [63:0] cfg_noise1;
  wire [15:0] cfg_p0;
  wire [15:0] cfg_qn;
  wire [1:0]  stat_idle;
  wire [1:0]  stat_clear_done;
  wire [15:0] stat_valid0;
  wire [15:0] stat_valid1;
  wire [1:0]  host_req;
  wire        host_write;
  wire [2:0]  host_sel;
  wire [8:0]  host_addr;
  wire [63:0] host_wdata;
  wire [63:0] host_wmask;
  wire [1:0]  host_ack;
  wire [63:0] host_rdata0;
  wire [63:0] host_rdata1;
  wire        bist_start;
  wire        bist_running;
  wire        bist_done;
  wire [9:0]  bist_flags;
  wire [15:0] bist_cycles;

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_core),
    .spi_sck         (spi_sck_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .irq             (irq_core),
    .run             (run),
    .run_start       (run_start),
    .decim           (decim),
    .clearing        (clearing),
    .overrun         ({tick_overrun, discard}),
    .busy            (busy),
    .smp_start       (smp_start),
    .samples         (samples),
    .cfg_clear       (cfg_clear),
    .cfg_rot_half    (cfg_rot_half),
    .cfg_noise0      (cfg_noise0),
    .cfg_noise1      (cfg_noise1),
    .cfg_p0          (cfg_p0),
    .cfg_qn          (cfg_qn),
    .lane_idle       (stat_idle),
    .lane_clear_done (stat_clear_done),
    .lane_valid0     (stat_valid0),
    .lane_valid1     (stat_valid1),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_sel        (host_sel),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_wmask      (host_wmask),
    .host_ack        (host_ack),
    .host_rdata0     (host_rdata0),
    .host_rdata1     (host_rdata1),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_flags      (bist_flags),
    .bist_cycles     (bist_cycles)
  );

  // memory bist
  wire       bist_en;
  wire       bist_men;
  wire       bist_wen;
  wire       bist_ren;
  wire [8:0] bist_addr;
  wire       bist_data;
  wire       bist_cmp;
  wire [1:0] bist_ready;
  wire [4:0] lane_fail0;
  wire [4:0] lane_fail1;

  bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .lane_ready (bist_ready),
    .lane_fail0 (lane_fail0),
    .lane_fail1 (lane_fail1),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .running    (bist_running),
    .done       (bist_done),
    .fail_flags (bist_flags),
    .cycles     (bist_cycles),
    .bist_fail  (bist_fail_core)
  );

  // lanes
  // chain k enters on adc_data[k] and leaves on res_data[k]
  wire [3:0] scan_out0;
  wire [3:0] scan_out1;

  tracker_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (adc_data_core[3:0]),
    .scan_out        (scan_out0),
    .smp_start       (smp_start),
    .smp_output      (smp_output),
    .smp_channel     (smp_channel0),
    .smp_sample      (smp_sample0),
    .smp_done        (smp_done[0]),
    .phs_valid       (phs_valid[0]),
    .phs_first       (phs_first0),
    .phs_data        (phs_data0),
    .phs_credit      (phs_credit),
    .cfg_run         (run),
    .cfg_clear       (cfg_clear),
    .cfg_rot_half    (cfg_rot_half),
    .cfg_noise       (cfg_noise0),
    .cfg_p0          (cfg_p0),
    .cfg_qn          (cfg_qn),
    .host_req        (host_req[0]),
    .host_write      (host_write),
    .host_sel        (host_sel),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_wmask      (host_wmask),
    .host_ack        (host_ack[0]),
    .host_rdata      (host_rdata0),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_ready      (bist_ready[0]),
    .bist_fail       (lane_fail0),
    .stat_busy       (stat_busy[0]),
    .stat_clear_done (stat_clear_done[0]),
    .stat_idle       (stat_idle[0]),
    .stat_valid      (stat_valid0),
    .stat_rot_half   ()
  );

  tracker_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (adc_data_core[7:4]),
    .scan_out        (scan_out1),
    .smp_start       (smp_start),
    .smp_output      (smp_output),
    .smp_channel     (smp_channel1),
    .smp_sample      (smp_sample1),
    .smp_done        (smp_done[1]),
    .phs_valid       (phs_valid[1]),
    .phs_first       (),
    .phs_data        (phs_data1),
    .phs_credit      (phs_credit),
    .cfg_run         (run),
    .cfg_clear       (cfg_clear),
    .cfg_rot_half    (cfg_rot_half),
    .cfg_noise       (cfg_noise1),
    .cfg_p0          (cfg_p0),
    .cfg_qn          (cfg_qn),
    .host_req        (host_req[1]),
    .host_write      (host_write),
    .host_sel        (host_sel),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_wmask      (host_wmask),
    .host_ack        (host_ack[1]),
    .host_rdata      (host_rdata1),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_ready      (bist_ready[1]),
    .bist_fail       (lane_fail1),
    .stat_busy       (stat_busy[1]),
    .stat_clear_done (stat_clear_done[1]),
    .stat_idle       (stat_idle[1]),
    .stat_valid      (stat_valid1),
    .stat_rot_half   ()
  );

  // result pins carry the scan chain outputs in test mode
  assign res_data_core[15:8] = result_word[15:8];
  assign res_data_core[7:0] = test_mode_core ? {scan_out1, scan_out0} : result_word[7:0];

endmodule
