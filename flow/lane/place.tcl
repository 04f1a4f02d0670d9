source [file dirname [info script]]/common.tcl

load_stage pdn
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# sizes
set density 0.65

# the placer may pick neither the gates nor the bus keeper
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

buffer_ports -inputs -outputs

global_placement -routability_driven -density $density
source [file dirname [info script]]/stitch.tcl
estimate_parasitics -placement
repair_design

global_placement -timing_driven -routability_driven -incremental -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place

# reports
report_stage_timing $build/place_timing.rpt

# function mode, with the test controls held at 0
set lane_mode func
read_sdc $sdc_file
report_stage_timing $build/place_timing_func.rpt
