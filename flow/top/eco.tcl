set stage_input route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# forwarded clock pins, left to sign-off as in the tree stage
set forwarded_ports [get_ports {res_data[*] res_valid res_sof adc_fsync}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {adc_data[*]}]

# Hold on the extracted wires can come out well below the global-route estimate (a scan path in
# the sample buffer lost 0.16 ns), so the routed layout gets one more hold repair on them. The
# parasitics come from the route stage, since extraction here would drop the router's patches.
read_corner_parasitics $build/route.spef
foreach {corner delay} {slow max fast min} {
    puts [format "extracted before repair, %s %s: worst slack %.3f ns, total negative slack %.3f ns" \
        $corner $delay [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A gate can also end up over its capacitance limit once its wire is extracted (an inv_1 with 356 fF
# against 300), so design repair runs again first. The slow corner's parasitics carry the sign-off's
# 12% already, and the margins leave room beyond it.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -cap_margin 15 -slew_margin 15
set_case_analysis 0 [get_ports test_mode]

# Long wires in the narrow east column come out slower once extracted than on the global routes
# (0.26 ns on a result multiplexer path), so setup is repaired here too, before hold. The margin
# sits above the 130 MHz part's goal of 0.15 ns, which a result multiplexer path missed at 0.115 ns
# behind a margin of 0.1 ns.
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.1

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net at a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1

write_db $build/eco.odb
write_def $build/eco.def

# Extraction drops the router's patches, so it comes after the database is written. The timer does
# not take the extraction by itself, so it is written to a SPEF file and read back.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $build/eco.spef
read_corner_parasitics $build/eco.spef
foreach {corner delay} {slow max fast min} {
    puts [format "extracted after repair, %s %s: worst slack %.3f ns, total negative slack %.3f ns" \
        $corner $delay [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
