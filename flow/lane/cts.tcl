source [file dirname [info script]]/common.tcl

load_stage place
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sizes
set cluster_size 8
set macro_lead 0.5
set leaf_delay 0.15
set hold_margin 0.1
set setup_margin 0.05

# The placed hold report misses by up to 0.56 ns into the SRAM inputs at the slow corner
# (A_BM, A_DIN, A_ADDR, A_BIST_DIN), against +0.57 ns of setup on the read path. The macros
# are therefore clocked about 0.5 ns ahead of their interface flops, not balanced with them:
# that buys back most of the hold without two delay cells a data pin, and hands the same time
# to the read path. Their clock pins stay off the tree and are hung on it afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
}

# IHP's fanout limit of 8 binds the tree too
clock_tree_synthesis -sink_clustering_size $cluster_size

set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc interface_clocks {name} {
    set pins {}
    foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} { lappend pins $pin }
    }
    return $pins
}

# latest clock arrival at a pin, over both corners, in ns
proc clock_latency {pin} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} { set latest [expr {max($latest, [$path arrival] * 1e9)}] }
    }
    $paths finish
    return $latest
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_latency $pin]}] }
    expr {$sum / [llength $pins]}
}

# clock nets of the ungated tree, with their driver's late arrival
set gated_net [[[$block findInst u_clock_gate.u_cell] findITerm GCLK] getNet]
set tree_nets {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string match *_[$gated_net getName] [$net getName]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } else { incr loads }
    }
    if {$driver eq "" || $loads >= $cluster_size} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [$driver getAvgXY] found x y
    lappend tree_nets [list $net [clock_latency $pin] $x $y]
}

# Each macro gets a buffer beside its clock pins, fed from the ungated tree. Of the nearest nets
# that arrive about the lead plus one buffer ahead of the macro's interface flops, the one whose
# measured lead comes closest is kept.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set candidate_count 8
foreach macro $macros {
    set name [$macro getName]
    set flop_clocks [interface_clocks $name]
    set flop_latency [mean_latency $flop_clocks]
    set target [expr {$flop_latency - $macro_lead - $leaf_delay}]

    set clock_pin [$macro findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set candidates {}
    foreach candidate $tree_nets {
        lassign $candidate net arrival x y
        if {$arrival > $target + 0.1 || $arrival < $target - 0.5} continue
        lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    if {![llength $candidates]} { error "no clock net arrives near [format %.3f $target] for $name" }

    set leaf_net [odb::dbNet_create $block macro_clock_[lindex [split $name .] 0]]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $clock_buffer [$leaf_net getName]_buf]
    $leaf setLocation [expr {$pin_x - 20 * $units}] $pin_y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm X] connect $leaf_net
    foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] connect $leaf_net }

    set best ""
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$candidate_count - 1}]] {
        set net [lindex $candidate 0]
        [$leaf findITerm A] connect $net
        estimate_parasitics -placement
        set error [expr {abs($flop_latency - [clock_latency [get_pins $name/A_CLK]] - $macro_lead)}]
        if {$best eq "" || $error < $best_error} { set best $net; set best_error $error }
    }
    [$leaf findITerm A] connect $best
    puts [format "lane: %s clocked from %s" $name [$best getName]]
}
detailed_placement
estimate_parasitics -placement

proc report_macro_lead {} {
    foreach macro $::macros {
        set name [$macro getName]
        set flop_clocks [interface_clocks $name]
        set lead [expr {[mean_latency $flop_clocks] - [clock_latency [get_pins $name/A_CLK]]}]
        puts [format "lane: %s is clocked %.3f ns ahead of its %d interface flops" $name $lead \
            [llength $flop_clocks]]
    }
}
report_macro_lead
report_clock_latency -corner slow
report_clock_latency -corner fast

# repair
repair_design
# Setup repair rebuffers with inverter pairs, which may not stand between the last flop and an
# SRAM input, so the nets into the SRAMs are kept from it. Hold repair may pad them, since it
# inserts only buffers and delay cells.
set memory_nets [memory_input_nets]
set_dont_touch $memory_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $memory_nets

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_macro_lead

save_stage cts

# delay cells in front of the macros
set delay_count 0
set delay_area 0.0
set seen {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] { if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] } }
            if {$driver eq "" || [dict exists $before_hold [$driver getName]]} break
            if {[dict exists $seen [$driver getName]]} break
            dict set seen [$driver getName] 1
            set master [$driver getMaster]
            incr delay_count
            set delay_area [expr {$delay_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
}
puts [format "lane: %d hold cells in front of the macro inputs, %.1f um2" $delay_count $delay_area]

report_stage_timing $build/cts_timing.rpt
report_clock_skew > $build/cts_skew.rpt
