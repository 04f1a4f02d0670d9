source [file dirname [info script]]/common.tcl

# One corner a session, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views

set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set rc_scale {slow 1.11 typ 1.0 fast 0.89}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
foreach cell $sram_cells {
    read_liberty $kit/sg13g2_sram/lib/${cell}_[dict get $sram_corner $corner].lib
}
read_db $build/$stage.odb

# the views' SDC has no driving cell, which would count into every arc
if {$stage ne "place"} { set clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)

# wire estimates of the corner, for the placed lane and for what extraction leaves out
set scale [dict get $rc_scale $corner]
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance [expr {2.0e-3 * $scale}]
}
set_wire_rc -signal -resistance [expr {2.07259e-03 * $scale}] -capacitance [expr {1.73072e-04 * $scale}]
set_wire_rc -clock -resistance [expr {2.48603e-03 * $scale}] -capacitance [expr {1.44812e-04 * $scale}]

# The routed lane is extracted, since the global-route estimate read 0.7 ns of setup short of
# sign-off's. Extraction has one set of rules, so its wires stay nominal at every corner.
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_extraction_rules_file $extraction_rules
    extract_parasitics -for_timing
}

write_timing_model -library_name tracker_lane_$corner $views/tracker_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tracker_lane.lef
}
