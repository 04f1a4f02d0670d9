# port budgets beyond the specification's, against the clk_in pin: adc_fsync must be stable 5 ns around
# the ADC's sampling edge, the status outputs settle within the period that launches them, and shift mode
# gives each scan pin 40% of its cycle, with the scan inputs held 4 ns as the ADCs hold their data
[[timing.port]]
name = "adc_fsync"
modes = ["func", "bist"]
output_ns = [-5.0, 5.0]
load_ff = 5000

[[timing.port]]
name = ["spi_miso", "irq", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
load_ff = 5000

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [4.0, 16.0]

[[timing.port]]
name = ["adc_fsync", "res_data*", "res_valid", "res_sof"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["res_data*", "res_valid", "res_sof", "res_clk"]
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = ["spi_miso", "irq", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi", "sample_tick"]
reason = "outside pins, asynchronous to clk by the interface; each enters a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset asserts asynchronously and releases through the reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) join each top scan segment to its lane segment, open while clk is low"

[[coverage.exclude]]
module = "bist_ctrl"
text = ["default: begin"]
reason = "state only takes the five encoded values IDLE to LEAVE, so the recovery arm for codes 5 to 7 is never reached"

[[coverage.exclude]]
module = "lane_host"
text = ["default: rdata <= '0;"]
reason = "the SPI registers refuse window accesses to macro numbers 5 to 7, so no lane ever receives such a select"

[[coverage.exclude]]
module = "sample_buffer"
text = ["if (!bank_full[!fill_bank]) begin"]
reason = "a frame can only end while the other bank is full if a pass start is held off for a whole frame (768 cycles); a full bank with run set waits only for a clear (512 cycles), since clears and passes exclude each other"

[[timing.macro_pin]]
name = ["u_pad_res_data*/pad", "u_pad_res_valid/pad", "u_pad_res_sof/pad", "u_pad_res_clk/pad",
    "u_pad_adc_sclk/pad", "u_pad_adc_fsync/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_fail/pad"]
reason = "the board loads of 10 pF (result group) and 5 pF (other outputs) lie above the output pads' own Liberty limits of 1.2 ns and 2.6 to 9.7 pF, though inside the range of their delay tables"

[[timing.offset]]
name = ["u_spi_regs.spi_miso$_DFFE_PP0P_", "u_spi_regs.irq$_DFF_PP0_", "u_bist_ctrl.bist_fail$_DFF_PP0_"]
reason = "the flops of spi_miso, irq and bist_fail are clocked from the clock root's net, about 2 ns ahead of the other registers, because each output pad takes 3.8 ns into its 5 pF and the pin must settle within the period that launches it"
