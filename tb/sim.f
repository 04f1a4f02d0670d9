+define+FUNCTIONAL
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/mult_25x20.sv
rtl/lane_hold.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/lane_bist.sv
rtl/lane_control.sv
rtl/lane_datapath.sv
rtl/lane_divider.sv
rtl/lane_host.sv
rtl/lane_memory_port.sv
rtl/tracker_lane.sv
rtl/adc_receiver.sv
rtl/sample_buffer.sv
rtl/result_port.sv
rtl/metal_revision.sv
rtl/spi_regs.sv
rtl/bist_ctrl.sv
rtl/calendula.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/adc_model.sv
tb/spi_host.sv
tb/result_receiver.sv
tb/pad_checker.sv
tb/calendula_tb.sv
