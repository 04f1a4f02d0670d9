include = "signoff/calendula.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/calendula/synth.v"
def = "build/calendula/final.def"
gds = "build/calendula/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/calendula.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/calendula.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calendula.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tracker_lane"
lef = "build/tracker_lane/tracker_lane.lef"
gds = "build/tracker_lane/final.gds"
lib = { slow = "build/tracker_lane/tracker_lane_slow.lib", typical = "build/tracker_lane/tracker_lane_typ.lib", fast = "build/tracker_lane/tracker_lane_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi", "sample_tick"]
reason = "outside pins, asynchronous to clk by the interface; each enters a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset asserts asynchronously and releases through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that shifting never resets the chip, and shift holds rst_n at 1"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
