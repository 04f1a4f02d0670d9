set stage_input pdn
source [file join [file dirname [info script]] setup.tcl]
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# repair
estimate_parasitics -placement
repair_design_with_test_mode
detailed_placement
# Before the tree the forwarded clocks carry no latency, so their pins miss by the whole pad delay.
# Repair leaves such far misses alone, and they are judged once the tree is built.
repair_timing -setup -setup_margin 0.1 -within_reach
detailed_placement
improve_placement

# reset tree
source [file join [file dirname [info script]] reset_tree.tcl]
detailed_placement
check_placement -verbose
global_connect

# placed timing
estimate_parasitics -placement
report_design_area
foreach {corner delay} {slow max fast min} {
    puts [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_reset_slack
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def
