set stage_input place
source [file join [file dirname [info script]] setup.tcl]
read_flow_constraints
set_flow_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# lane clock pins
# A lane view written before the lane's own tree shows its whole clock net at the pin (several pF),
# which the tree cannot drive in balance. Such a pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set lane_clock_load [get_property [lindex [get_lib_pins tracker_lane/clk] 0] capacitance]
if {$lane_clock_load > 0.5} {
    foreach lane {u_lane0 u_lane1} {
        set pin_box [[[$block findInst $lane] findITerm clk] getBBox]
        set location [list [expr {[ord::dbu_to_microns [$pin_box xMin]] - 25.0}] [ord::dbu_to_microns [$pin_box yMin]]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $lane/clk] -location $location \
            -buffer_name ${lane}_clock -net_name ${lane}_clock]
        set_dont_touch $buffer
    }
    detailed_placement
}

# lane clock branch
# The lanes' clk pins lie on their west edges, 0.6 and 1.7 mm south of the clock pad. They get a
# buffer of their own on the clock pad's net, at the head of the channel that runs down the lanes'
# west edges, so that the tree reaches them in few levels, and the top's registers, which the tree
# balances against the lanes' insertion delay, come that much earlier. With two buffers on the pad's
# net the tree builder builds from that net: it takes both out and puts its root buffer there.
set pad_net [get_nets -of_objects [get_pins u_pad_clk_in/p2c]]
set lane_root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins {u_lane0/clk u_lane1/clk}] \
    -location {700.0 2600.0} -buffer_name lane_clock_root -net_name lane_clock]
set lane_root_input [get_pins -of_objects $lane_root -filter "direction == input"]
disconnect_pin [get_nets -of_objects $lane_root_input] $lane_root_input
connect_pin $pad_net $lane_root_input
set_dont_touch $lane_root
detailed_placement

# clock tree
# The lanes' views carry their own insertion delay (max_clock_tree_path), which the tree
# balances against, so their clk pins are reached that much earlier than the top's flops.
# Liberty's fanout limit of 8 binds the tree too.
# The builder keeps about 0.32 ns of the skew limit back for legalizing and routing. A limit of
# 0.2 ns left it nothing to balance with, and the gated sample slots then came 0.6 ns apart and
# 0.35 ns behind the lanes' port registers. At 0.37 ns it has room, and the whole tree is shorter.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -max_skew 0.37
set_propagated_clock [all_clocks]

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# res_clk flop
# The result pins' window is set by the clocks of the result flops against the clock of the res_clk
# flop, which the tree reaches on a leaf of its own. The late side is set by the latest result flop
# against the earliest res_clk edge, with the derates of both branches, and with release 1.2's lanes
# it kept 0.02 ns at the slow corner while the early side kept 0.90 ns. The flop's clock pin therefore
# gets delay buffers, one at a time, until it is clocked 0.25 ns after the latest result flop. Clocked
# level with it, the first 130 MHz layout kept 0.0 ns on the late side and 1.2 ns on the early side.
# The ECO stage takes out as many of these buffers again as centre the window on the routed wires.
proc latest_arrival {pin} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} { set latest [expr {max($latest, [$path arrival] * 1e9)}] }
    }
    $paths finish
    return $latest
}
set result_clocks [get_pins -of_objects [get_cells {u_result_port.res_data* u_result_port.res_valid* u_result_port.res_sof*}] \
    -filter "name == CLK"]
if {[llength $result_clocks] != 18} { error "found [llength $result_clocks] result flops, not 18" }
set result_arrival 0.0
foreach pin $result_clocks { set result_arrival [expr {max($result_arrival, [latest_arrival $pin])}] }
set res_clk_clock [get_pins -of_objects [get_cells u_result_port.res_clk*] -filter "name == CLK"]
set delay_count 0
while {[latest_arrival $res_clk_clock] < $result_arrival + 0.25 && $delay_count < 6} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $res_clk_clock] \
        -buffer_name res_clk_delay_$delay_count -net_name res_clk_delay_$delay_count]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr delay_count
}
puts [format "res_clk flop: %d delay buffers, clocked at %.3f ns against %.3f ns at the latest result flop" \
    $delay_count [latest_arrival $res_clk_clock] $result_arrival]

# lane clock pins
# The lanes' views give the tree their latest insertion delay, but the port budgets of both levels
# count from the mean arrival at each level's port registers, and the lanes' clock gates leave their
# port registers earlier than the latest. The lanes' clock pins therefore get delay buffers, one at a
# time, until the lanes' port registers, at the mean that their view session wrote, are clocked no
# earlier than the top's registers at the lanes.
set lane_port_latency [string trim [read [open [file rootname $::env(LANE_LIB_SLOW)].port_latency]]]
set top_boundary {}
foreach lane {u_lane0 u_lane1} {
    set lane_inputs [get_pins -of_objects [get_cells $lane] -filter "direction == input"]
    set lane_inputs [lmap pin $lane_inputs {
        expr {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*)$} [get_property $pin lib_pin_name]] ? [continue] : $pin}
    }]
    lappend top_boundary {*}[get_fanin -to $lane_inputs -startpoints_only -flat]
    lappend top_boundary {*}[get_fanout -from [get_pins -of_objects [get_cells $lane] -filter "direction == output"] \
        -endpoints_only -flat]
}
set top_clocks {}
foreach cell [lsort -unique [get_cells -of_objects $top_boundary]] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend top_clocks [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
if {[llength $top_clocks] < 100} { error "found only [llength $top_clocks] top registers at the lanes" }
set top_arrival 0.0
foreach pin $top_clocks { set top_arrival [expr {$top_arrival + [latest_arrival $pin] / [llength $top_clocks]}] }
foreach lane {u_lane0 u_lane1} {
    set lane_clock [get_pins $lane/clk]
    set delay_count 0
    while {[latest_arrival $lane_clock] + $lane_port_latency < $top_arrival - 0.05 && $delay_count < 4} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $lane_clock] \
            -buffer_name ${lane}_clock_delay_$delay_count -net_name ${lane}_clock_delay_$delay_count]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr delay_count
    }
    puts [format "%s: %d delay buffers, port registers at %.3f ns against %.3f ns at the top's registers" $lane \
        $delay_count [expr {[latest_arrival $lane_clock] + $lane_port_latency}] $top_arrival]
}

# host output flops
# spi_miso, irq and bist_fail must settle at their pads within the period that launches them, and
# each pad takes 3.8 ns into its 5 pF at the slow corner, which leaves no room for the tree's 3 ns of
# insertion at 130 MHz. Their flops are therefore clocked from the root buffer's net, each through a
# buffer of its own beside it, about 2 ns ahead of the other registers. Their inputs come from nearby logic
# and keep the period less that lead, and hold repair below covers the flops they feed.
set host_flops {}
foreach pad {u_pad_spi_miso u_pad_irq u_pad_bist_fail} {
    set flop [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pad/c2p]] \
        -filter "direction == output"]]
    while {[string match sg13g2_buf_* [get_property $flop ref_name]]} {
        set flop [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $flop \
            -filter "direction == input"]] -filter "direction == output"]]
    }
    if {![string match sg13g2_sdfrbpq_* [get_property $flop ref_name]]} {
        error "$pad is driven by [get_full_name $flop] ([get_property $flop ref_name]), not by its flop"
    }
    lappend host_flops $flop
}
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_clk_in/p2c]] \
    -filter "direction == input"]]
if {[llength $root_buffer] != 1} { error "the clock pad drives [llength $root_buffer] cells, not the root buffer alone" }
set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]
set host_clock_pins {}
foreach flop $host_flops {
    set pin [get_pins -of_objects $flop -filter "name == CLK"]
    lappend host_clock_pins $pin
    lassign [[$block findInst [get_full_name $flop]] getLocation] x y
    set name host_output_clock_[string map {. _ $ _} [lindex [split [get_full_name $flop] .$] 1]]
    set host_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set buffer_input [get_pins -of_objects $host_buffer -filter "direction == input"]
    disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
    connect_pin $root_net $buffer_input
    set_dont_touch $host_buffer
}
detailed_placement
estimate_parasitics -placement
foreach pin $host_clock_pins {
    puts [format "host output flop %s: clocked at %.3f ns" [get_full_name $pin] [latest_arrival $pin]]
}

# The forwarded clocks res_clk and adc_sclk take the latency of one corner only when that corner
# is alone in the session, so their pin checks are left out of repair here and judged at sign-off,
# one corner at a time.
set forwarded_ports [get_ports {res_data[*] res_valid res_sof adc_fsync}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {adc_data[*]}]

# repair
repair_design_with_test_mode
detailed_placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# res_clk path
# Timing repair splits the res_clk flop's loads with small buffers, which puts res_clk at its pad
# over a nanosecond behind the result pins. The buffers between the flop and the pad's drive buffer
# are taken out, and that net is then kept from repair.
set res_clk_pin [get_pins -of_objects [get_cells u_pad_res_clk_drive*] -filter "direction == input"]
set res_clk_buffers {}
while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $res_clk_pin] -filter "direction == output"]]
    if {![string match sg13g2_buf_* [get_property $driver ref_name]]} break
    lappend res_clk_buffers $driver
    set res_clk_pin [get_pins -of_objects $driver -filter "direction == input"]
}
if {[llength $res_clk_buffers] > 0} { remove_buffers $res_clk_buffers }

# Buffers on the generated clock's source path cannot be removed, so those left are sized up, and
# the flop gets the stronger drive too.
set res_clk_pin [get_pins -of_objects [get_cells u_pad_res_clk_drive*] -filter "direction == input"]
while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $res_clk_pin] -filter "direction == output"]]
    if {![string match sg13g2_buf_* [get_property $driver ref_name]]} break
    [[ord::get_db_block] findInst [get_full_name $driver]] setPlacementStatus PLACED
    replace_cell $driver sg13g2_buf_8
    set_dont_touch $driver
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    puts "res_clk path: [get_full_name $driver] kept as sg13g2_buf_8"
    set res_clk_pin [get_pins -of_objects $driver -filter "direction == input"]
}
if {[get_property $driver ref_name] eq "sg13g2_sdfrbpq_1"} {
    [[ord::get_db_block] findInst [get_full_name $driver]] setPlacementStatus PLACED
    replace_cell $driver sg13g2_sdfrbpq_2
}
set_dont_touch $driver
puts "res_clk path: driven by [get_full_name $driver] ([get_property $driver ref_name])"
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_pad_res_clk_drive*] -filter "direction == input"]]

detailed_placement
check_placement -verbose
global_connect

# timing behind the tree
estimate_parasitics -placement
report_design_area
foreach {corner delay} {slow max fast min} {
    puts [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_clock_skew
report_clock_latency
report_reset_slack
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# constraints of the function mode behind the tree, spares included
# No register may go unclocked. The endpoints left unconstrained in this mode are the forwarded
# clocks' ports, the first stages of the input synchronizers and the lanes' scan inputs, none of
# them a spare.
read_sdc $sdc_file
with_output_to_variable messages { check_setup -no_clock -loops -generated_clocks }
foreach line [split $messages \n] {
    if {[regexp {^Warning} $line]} { error "check_setup: $line" }
}
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
foreach line [split $messages \n] {
    if {[regexp {^\s*spare_} $line]} { error "check_setup: spare endpoint [string trim $line] is unconstrained" }
    if {[regexp {^Warning: There are (\d+) unconstrained} $line -> count]} { puts "check_setup: $count unconstrained endpoints, no spare" }
}
puts "check_setup: every register clocked"
read_flow_constraints
set_propagated_clock [all_clocks]

write_db $build/cts.odb
write_def $build/cts.def
