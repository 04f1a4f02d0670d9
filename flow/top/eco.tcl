set stage_input route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Hold on the extracted wires can come out well below the global-route estimate (a scan path in
# the sample buffer lost 0.16 ns), so the routed layout gets one more hold repair on them. The
# parasitics come from the route stage, since extraction here would drop the router's patches.
read_corner_parasitics $build/route.spef

# res_clk flop
# The result pins must change within 1.5 ns of the fall of res_clk at their pads. The tree stage
# delays the res_clk flop's clock by the placement's estimate, and on the routed wires the window's
# late side (setup) and early side (hold) can come out far apart. So many of the flop's delay buffers
# are taken out again, from the tree's side, as bring the two sides at the slow corner closest to
# each other, each counted at its delay on the routed wires, early and late. The window is timed here before the forwarded pins leave the timing
# below, and the sign-off times it again on the final layout.
proc result_window {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner slow -to [get_ports {res_data[*] res_valid res_sof}] \
            -group_path_count 100 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint_clock]] ne "res_clk"} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no result window path at the slow corner ($delay)" }
    return $worst
}
proc slow_arrival {pin side} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
    return [set $side]
}
set res_clk_clock [get_pins -of_objects [get_cells u_result_port.res_clk*] -filter "name == CLK"]
set res_clk_delays {}
set pin $res_clk_clock
while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match res_clk_delay_* [get_full_name $driver]]} break
    lappend res_clk_delays $driver
    set pin [get_pins -of_objects $driver -filter "direction == input"]
}
# the chain from the tree's leaf: the delay buffers' inputs, then the flop's clock pin
set res_clk_delays [lreverse $res_clk_delays]
set chain_pins [lmap cell $res_clk_delays { get_pins -of_objects $cell -filter "direction == input" }]
lappend chain_pins $res_clk_clock
set late_side [result_window max]
set early_side [result_window min]
set best_count 0
set best_gap [expr {abs($late_side - $early_side)}]
for {set count 1} {$count <= [llength $res_clk_delays]} {incr count} {
    set first [lindex $chain_pins 0]
    set next [lindex $chain_pins $count]
    set early_delay [expr {[slow_arrival $next early] - [slow_arrival $first early]}]
    set late_delay [expr {[slow_arrival $next late] - [slow_arrival $first late]}]
    set gap [expr {abs(($late_side - $early_delay) - ($early_side + $late_delay))}]
    puts [format "res_clk flop: without %d delay buffers, clocked %.3f ns (early) to %.3f ns (late) sooner: window %.3f / %.3f ns" \
        $count $early_delay $late_delay [expr {$late_side - $early_delay}] [expr {$early_side + $late_delay}]]
    if {$gap < $best_gap} {
        set best_gap $gap
        set best_count $count
    }
}
puts [format "res_clk flop: %d delay buffers on the routed layout, window %.3f ns late side, %.3f ns early side; %d taken out" \
    [llength $res_clk_delays] $late_side $early_side $best_count]
set res_clk_removed [lrange $res_clk_delays 0 [expr {$best_count - 1}]]
set res_clk_leaf [get_pins -of_objects [get_nets -of_objects [lindex $chain_pins 0]] -filter "direction == output"]

# forwarded clock pins, left to sign-off as in the tree stage
set forwarded_ports [get_ports {res_data[*] res_valid res_sof adc_fsync}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {adc_data[*]}]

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
if {[llength $res_clk_removed]} {
    set res_clk_flop [get_cells -of_objects $res_clk_clock]
    set removed_names [lmap cell $res_clk_removed { get_full_name $cell }]
    unset_dont_touch [concat $res_clk_removed [list $res_clk_flop]]
    remove_buffers $res_clk_removed
    set_dont_touch $res_clk_flop
    foreach name $removed_names {
        if {[$block findInst $name] ne "NULL"} { error "res_clk delay buffer $name was not taken out" }
    }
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
# the net that now runs from the tree's leaf to the next delay buffer or the flop
if {[llength $res_clk_removed]} {
    set net [[[$block findInst [get_full_name [get_cells -of_objects $res_clk_leaf]]] findITerm [get_property $res_clk_leaf lib_pin_name]] getNet]
    dict set touched [$net getName] $net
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
