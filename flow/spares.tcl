# The combinational spares and their ties are dont_touch, and every spare is FIRM. A dont_touch
# flop would stop the tree builder, so the spare flops are only fixed in place.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# cluster contents, by row, with each input's tie
set spare_rows {
    {
        {flop sg13g2_dfrbp_1 {D low_0 RESET_B low_0 CLK clock}}
        {mux sg13g2_mux2_1 {A0 low_0 A1 low_0 S low_0}}
        {xor sg13g2_xor2_1 {A low_0 B low_0}}
        {aoi sg13g2_a21oi_1 {A1 high A2 high B1 high}}
    }
    {
        {buffer sg13g2_buf_4 {A high}}
        {nand_0 sg13g2_nand2_1 {A low_1 B low_1}}
        {nand_1 sg13g2_nand2_1 {A low_1 B low_1}}
        {nor_0 sg13g2_nor2_1 {A low_1 B low_1}}
        {nor_1 sg13g2_nor2_1 {A low_1 B low_1}}
        {inv_0 sg13g2_inv_1 {A high}}
        {inv_1 sg13g2_inv_1 {A high}}
        {diode_0 sg13g2_antennanp {}}
        {diode_1 sg13g2_antennanp {}}
        {tie_high sg13g2_tiehi {L_HI high}}
        {tie_low_0 sg13g2_tielo {L_LO low_0}}
        {tie_low_1 sg13g2_tielo {L_LO low_1}}
    }
}

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

proc spare_row_width {row} {
    set width 0
    foreach cell $row { incr width [[spare_master [lindex $cell 1]] getWidth] }
    return $width
}

# rows, by their lower edge
set row_height 0
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}

# fixed cells that a cluster must not overlap
set obstacles {}
proc add_obstacle {inst} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { add_obstacle $inst }
}

proc add_obstacle_box {x0 y0 x1 y1} {
    lappend ::obstacles [list $x0 $y0 $x1 $y1]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Legal spots for a footprint of the given row widths, nearest first: each spot is a stack of
# rows that share the x range, with x on the site grid of the lowest row.
proc find_spot {x y widths} {
    set width [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $widths] * $::row_height}]
    set spots {}
    dict for {row_y segments} $::rows_at {
        if {abs($row_y - $y) > 400 * $::units} continue
        foreach segment $segments {
            lassign $segment low high orient top
            set stack_ok 1
            set origins [list $low]
            set stack_low $low
            set stack_high $high
            set level $top
            for {set index 1} {$index < [llength $widths]} {incr index} {
                set found 0
                if {[dict exists $::rows_at $level]} {
                    foreach upper [dict get $::rows_at $level] {
                        lassign $upper upper_low upper_high
                        if {$upper_low < $stack_high && $stack_low < $upper_high} {
                            set stack_low [expr {max($stack_low, $upper_low)}]
                            set stack_high [expr {min($stack_high, $upper_high)}]
                            set level [lindex $upper 3]
                            lappend origins $upper_low
                            set found 1
                            break
                        }
                    }
                }
                if {!$found} { set stack_ok 0; break }
            }
            if {!$stack_ok || $stack_high - $stack_low < $width} continue
            set centre [expr {$x - $width / 2}]
            foreach shift {0 1 -1 2 -2 3 -3} {
                set left [expr {$centre + $shift * ($width + 2 * $::site_width)}]
                set left [expr {max($stack_low, min($left, $stack_high - $width))}]
                set left [expr {$low + (($left - $low) / $::site_width) * $::site_width}]
                if {$left < $stack_low} { incr left $::site_width }
                if {$left + $width > $stack_high} continue
                set aligned 1
                foreach origin $origins {
                    if {($left - $origin) % $::site_width != 0} { set aligned 0 }
                }
                if {!$aligned} continue
                set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                lappend spots [list $distance $left $row_y]
            }
        }
    }
    return [lsort -integer -index 0 $spots]
}

proc free_spot {x y widths} {
    set width [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $widths] * $::row_height}]
    foreach spot [find_spot $x $y $widths] {
        lassign $spot distance left bottom
        if {![overlaps $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} { return $spot }
    }
    return {}
}

proc row_orient {y} {
    return [lindex [dict get $::rows_at $y] 0 2]
}

proc place_fixed {inst x y} {
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    add_obstacle $inst
}

# tie pairs
# The database keeps the netlist's escaped brackets in these names, so they are compared without.
set wanted [dict create]
foreach pair $spare_pairs { foreach name [lrange $pair 1 2] { dict set wanted $name NULL } }
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $wanted $name]} { dict set wanted $name $inst }
}
foreach pair $spare_pairs {
    lassign $pair name high low
    set high_inst [dict get $wanted $high]
    set low_inst [dict get $wanted $low]
    if {$high_inst eq "NULL" || $low_inst eq "NULL"} { error "tie pair $name: $high or $low not found" }
    lassign [$low_inst getLocation] x y
    set widths [list [expr {[[$low_inst getMaster] getWidth] + [[$high_inst getMaster] getWidth]}]]
    set spot [free_spot $x $y $widths]
    if {$spot eq ""} { error "no room for tie pair $name" }
    lassign $spot distance left bottom
    place_fixed $low_inst $left $bottom
    place_fixed $high_inst [expr {$left + [[$low_inst getMaster] getWidth]}] $bottom
    foreach inst [list $low_inst $high_inst] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
puts "spares: [llength $spare_pairs] tie pairs placed side by side"

# cluster sites: a regular grid over the rows' extent, each point moved to the nearest free spot, and
# points with no row within a pitch dropped or merged with a neighbour
set pitch [expr {round($spare_pitch * $units)}]
set widths [lmap row $spare_rows { spare_row_width $row }]
set extent {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$extent eq ""} { set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $extent extent_x0 extent_y0 extent_x1 extent_y1
set columns [expr {int(ceil(double($extent_x1 - $extent_x0) / $pitch))}]
set lines [expr {int(ceil(double($extent_y1 - $extent_y0) / $pitch))}]
set step_x [expr {($extent_x1 - $extent_x0) / $columns}]
set step_y [expr {($extent_y1 - $extent_y0) / $lines}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$extent_x0 + $step_x / 2 + $column * $step_x}]
        set y [expr {$extent_y0 + $step_y / 2 + $line * $step_y}]
        set spot [free_spot $x $y $widths]
        if {$spot eq "" || [lindex $spot 0] > $pitch} continue
        lassign $spot distance left bottom
        set merged 0
        foreach site $sites {
            if {abs([lindex $site 0] - $left) + abs([lindex $site 1] - $bottom) < $pitch / 2} { set merged 1; break }
        }
        if {$merged} continue
        lappend sites [list $left $bottom]
        add_obstacle_box $left $bottom [expr {$left + [tcl::mathfunc::max {*}$widths]}] \
            [expr {$bottom + [llength $widths] * $row_height}]
    }
}
set grid_count [llength $sites]

# extra clusters where changes are likeliest
foreach pattern $spare_extra {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { error "spare pattern $pattern matches no cell" }
    set spot [free_spot [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $widths]
    if {$spot eq ""} { error "no room for a spare cluster at $pattern" }
    lassign $spot distance left bottom
    lappend sites [list $left $bottom]
    add_obstacle_box $left $bottom [expr {$left + [tcl::mathfunc::max {*}$widths]}] \
        [expr {$bottom + [llength $widths] * $row_height}]
}
puts "spares: $grid_count clusters on a [format %.0f $spare_pitch] um grid, [expr {[llength $sites] - $grid_count}] more by pattern"

# cells, ties and clocks
set clock [$block findNet $spare_clock_net]
if {$clock eq "NULL"} { error "no clock net $spare_clock_net" }
set spares {}
set number 0
foreach site $sites {
    lassign $site left bottom
    set cluster [format %03d $number]
    set nets [dict create clock $clock]
    foreach tie {low_0 low_1 high} {
        dict set nets $tie [odb::dbNet_create $block spare_${cluster}_$tie]
    }
    set y $bottom
    foreach row $spare_rows {
        set x $left
        foreach cell $row {
            lassign $cell role master_name pins
            set master [spare_master $master_name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
            $inst setOrient [row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach {pin tie} $pins {
                [$inst findITerm $pin] connect [dict get $nets $tie]
            }
            if {$role ne "flop"} { $inst setDoNotTouch 1 }
            lappend spares [list $inst $cluster $role]
            incr x [$master getWidth]
        }
        incr y $row_height
    }
    foreach tie {low_0 low_1 high} { [dict get $nets $tie] setDoNotTouch 1 }
    incr number
}
global_connect

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
proc write_spare_list {file} {
    set out [open $file w]
    puts $out "# instance master x_um y_um orientation cluster role"
    foreach spare $::spares {
        lassign $spare inst cluster role
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $::units}] [expr {double($y) / $::units}] [dict get $::def_orient [$inst getOrient]] \
            $cluster $role]
    }
    close $out
}
write_spare_list $spare_list
puts "spares: [llength $spares] cells in $number clusters"
