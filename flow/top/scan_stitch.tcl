set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip_width 30.0
set lane_segments 4

proc microns {value} { ord::dbu_to_microns $value }

# scan flops of the top
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
}
set flop_count [llength $flops]

# bands and walks
# The flops are cut into eight bands of equal count from the north down, so that chains 0 to 3 lie
# beside u_lane0 and 4 to 7 beside u_lane1. Each band is walked in strips from west to east,
# up and down in turn.
set by_height [lsort -real -decreasing -index 2 $flops]
set segments {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set end [expr {($k + 1) * $flop_count / $chain_count}]
    set keyed {}
    foreach entry [lrange $by_height $start [expr {$end - 1}]] {
        lassign $entry inst x y
        set strip [expr {int(floor($x / $strip_width))}]
        set height [expr {$strip % 2 ? $y : -$y}]
        lappend keyed [list $inst $strip $height]
    }
    set walk [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]

    # A chain must not end on the first stage of a synchronizer, whose input is asynchronous.
    set last [expr {[llength $walk] - 1}]
    set name [[lindex $walk $last] getName]
    if {[string match {*_sync.meta*} $name] || [string match {u_reset_sync.stages\[0\]*} $name]} {
        set walk [lreplace $walk [expr {$last - 1}] $last [lindex $walk $last] [lindex $walk [expr {$last - 1}]]]
    }
    lappend segments $walk
    set start $end
}

# stitch
# Each chain enters its lane segment straight from the ADC pad, as the RTL connects it, and
# continues from the lane's scan output through a lockup latch into the top segment, whose last
# flop takes the place of the lane's scan output at the result pin's test-mode mux.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
for {set k 0} {$k < $chain_count} {incr k} {
    set lane [$block findInst u_lane[expr {$k / $lane_segments}]]
    set lane_output [$lane findITerm "scan_out\[[expr {$k % $lane_segments}]\]"]
    set lane_net [$lane_output getNet]
    set readers {}
    foreach iterm [$lane_net getITerms] {
        if {[$iterm getInst] ne $lane} { lappend readers $iterm }
    }

    # The lockup latch opens on the low phase of clk, so that the top's first flop cannot
    # catch the lane's next bit, whatever the lanes' clock latency.
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$k]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$k]
    set tie_net [odb::dbNet_create $block scan_lockup_high_$k]
    set previous [odb::dbNet_create $block scan_lane_out_$k]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $lane_net
    [$latch findITerm GATE_N] connect [[$lane findITerm clk] getNet]
    [$latch findITerm Q] connect $previous

    set walk [lindex $segments $k]
    foreach inst $walk {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    foreach iterm $readers {
        $iterm disconnect
        $iterm connect $previous
    }

    # east of the lane's pin, outside the halo
    set pin_box [$lane_output getBBox]
    set latch_x [expr {[$pin_box xMax] + [ord::microns_to_dbu 30.0]}]
    set latch_y [$pin_box yMin]
    $latch setLocation $latch_x $latch_y
    $latch setPlacementStatus PLACED
    $tie setLocation [expr {$latch_x + [ord::microns_to_dbu 10.0]}] $latch_y
    $tie setPlacementStatus PLACED

    puts [format "scan chain %d: %s/scan_out\[%d\], then %d top flops from %s to %s, into %d readers" $k \
        [$lane getName] [expr {$k % $lane_segments}] [llength $walk] [[lindex $walk 0] getName] \
        [[lindex $walk end] getName] [llength $readers]]
}
global_connect
