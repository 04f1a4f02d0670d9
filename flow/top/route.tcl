set stage_input cts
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

# antenna cells at the lanes
# The lanes' abstract has no antenna areas, so a long wire into a lane input, or from a lane output
# into a gate, can break the rule in the GDS while the checker passes. Each such input and gate
# gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master lane_diode_$diode_count]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}
foreach lane {u_lane0 u_lane1} {
    foreach iterm [[$block findInst $lane] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {[$box xMin] - [ord::microns_to_dbu 14.0]}] [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
            lassign [$inst getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "lane diodes: $diode_count"
detailed_placement
global_connect

# global route
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_mode

# The margin covers the extracted wires, which came out 0.26 ns slower than these estimates on the
# long result multiplexer paths of the narrow east column.
repair_timing -setup -setup_margin 0.3

# buffer chains
# Repair can string dozens of small buffers along one long net (the reset into the result port
# took 40) and then find no gain in taking them apart. Buffers that drive a single buffer are
# removed, and the nets are buffered afresh.
set chained {}
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"] {
    set name [get_full_name $buffer]
    if {[string match clkbuf* $name]} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set load_cell [get_cells -of_objects $loads]
    if {[string match sg13g2_buf_* [get_property $load_cell ref_name]]} {
        lappend chained $name
    }
}
puts "chained buffers: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_design_with_test_mode
    repair_timing -setup -setup_margin 0.3
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
foreach {corner delay} {slow max fast min} {
    puts [format "global route, %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}

# Fill goes in before the router, and holds no decap, whose Metal1 breaks M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1

write_db $build/route.odb
write_def $build/route.def

# The database is written ahead of extraction, which drops the router's patches. The hold repair of
# the next stage reads these parasitics.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $build/route.spef
