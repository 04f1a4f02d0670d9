# scan chains by location: four bands of equal flop count from the bottom up, each walked in
# columns from the west edge, where scan_in enters, to the east edge, where scan_out leaves
set block [ord::get_db_block]
set segment_count 4
set column_width 20.0
set column_units [expr {round($column_width * [$block getDbUnitsPerMicron])}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# bands go to the segments in the order of their scan_in pins from the bottom
set inputs {}
for {set j 0} {$j < $segment_count} {incr j} {
    set bpin [lindex [[$block findBTerm "scan_in\[$j\]"] getBPins] 0]
    lappend inputs [list $j [[$bpin getBBox] yMin]]
}
set order [lmap pair [lsort -integer -index 1 $inputs] { lindex $pair 0 }]

set tie_nets {}
set start 0
for {set band 0} {$band < $segment_count} {incr band} {
    set j [lindex $order $band]
    set size [expr {$flop_count / $segment_count + ($band < $flop_count % $segment_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # serpentine: up in even columns, down in odd ones
    set keyed {}
    foreach flop $members {
        lassign $flop inst x y
        set column [expr {$x / $column_units}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set previous [[$block findBTerm "scan_in\[$j\]"] getNet]
    foreach entry $keyed {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"] }
        set previous [$q getNet]
    }

    # the RTL ties scan_out low through a buffer, which now takes the chain's last flop
    set port_net [[$block findBTerm "scan_out\[$j\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [[$iterm getInst] findITerm A]
        lappend tie_nets [$driver getNet]
        $driver connect $previous
    }
    puts "lane: scan segment $j has $size flops, from [[lindex $keyed 0 0] getName] to [[lindex $keyed end 0] getName]"
}

# drop the tie cells left without loads
foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
