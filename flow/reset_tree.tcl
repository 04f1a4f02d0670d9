# The reset reaches thousands of register reset pins at both levels. Design repair alone leaves it
# as a chain of small buffers, so it is built here as a tree: the loads are split by location into
# groups of at most 8, the library's fanout limit, each group gets a buffer at its centre, and the
# buffers are grouped by four the same way up to one root, which keeps the long wires of the upper
# levels short enough for one strong buffer each. The tree is kept out of later repair, which would
# rebuild it as a chain. The caller gives reset_pin, a pin or port on the reset net, and
# reset_keepout_cells, the blocks whose area the tree's buffers keep reset_keepout_margin um away from.
set reset_fanout 8
set reset_upper_fanout 4
set reset_leaf_span 150.0
set reset_repeater_distance 400.0

# Timing-driven placement has already buffered the net for its fanout. Those buffers are taken out,
# from the synchronizer's output down, so that the tree starts from one net.
proc reset_driver {net} {
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}
set reset_root [get_nets -of_objects $reset_pin]
while {[llength [reset_driver $reset_root]] == 1 && [string match sg13g2_buf_* [get_property [reset_driver $reset_root] ref_name]]} {
    set reset_root [get_nets -of_objects [get_pins -of_objects [reset_driver $reset_root] -filter "direction == input"]]
}
set reset_buffers {}
set reset_nets [list $reset_root]
while {[llength $reset_nets] > 0} {
    set net [lindex $reset_nets 0]
    set reset_nets [lrange $reset_nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
        lappend reset_buffers $cell
        lappend reset_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
if {[llength $reset_buffers] > 0} { remove_buffers $reset_buffers }
puts "reset tree: [llength $reset_buffers] placement buffers removed"

proc reset_split {points fanout span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $fanout && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]


    # A gap of over 50 um, such as a lane between the columns, is never bridged. Otherwise the first
    # part takes whole groups, so that every group but the last is full.
    set axis [expr {$width >= $height ? 1 : 2}]
    set half 0
    set widest 50.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set half $index
        }
    }
    if {$half == 0 && [llength $sorted] <= $fanout} {
        set half [expr {[llength $sorted] / 2}]
    } elseif {$half == 0} {
        set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
        set half [expr {($groups + 1) / 2 * $fanout}]
    }
    return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [reset_split [lrange $sorted $half end] $fanout $span]]
}

# a place inside a block or its halo moves to the nearest side of that block
set reset_keepouts {}
foreach name $reset_keepout_cells {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend reset_keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
        expr {[ord::dbu_to_microns $value] + $sign * $reset_keepout_margin}
    }]
}
proc reset_place {x y} {
    foreach box $::reset_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc reset_mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

# loads as {pin x y}, at the centre of their cell, in microns
# The tree serves the registers' reset pins. Other loads, such as the lanes' rst_n pins, whose port
# budget leaves the top only 40% of the period, and the gates that hold the top's clock gates open
# during reset, stay on the root net, where repair buffers them for timing.
set points {}
foreach pin [get_pins -of_objects [get_nets -of_objects $reset_pin] -filter "direction == input"] {
    if {[get_property $pin name] ne "RESET_B"} continue
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend points [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set load_cells {}
foreach point $points { dict incr load_cells [get_property [get_cells -of_objects [lindex $point 0]] ref_name] }
puts "reset tree: [llength $points] loads ($load_cells)"

# levels from the loads up, until one buffer drives them all
set tree_buffers {}
set branches {}
set level 0
while {[llength $points] > 1} {
    set next {}
    set index 0
    set fanout [expr {$level == 0 ? $reset_fanout : $reset_upper_fanout}]
    foreach group [reset_split $points $fanout [expr {$level == 0 ? $reset_leaf_span : 1e9}]] {
        set x [reset_mean [lmap point $group { lindex $point 1 }]]
        set y [reset_mean [lmap point $group { lindex $point 2 }]]
        set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16} [tcl::mathfunc::min $level 3]]
        lassign [reset_place $x $y] x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $group { lindex $point 0 }] \
            -location [list $x $y] -buffer_name reset_tree_${level}_$index -net_name reset_tree_${level}_$index]
        lappend tree_buffers $buffer
        foreach point $group { lappend branches [list {*}$point $x $y] }
        lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
        incr index
    }
    puts "reset tree level $level: $index buffers"
    set points $next
    incr level
}
# repeaters every 400 um on the long branches, each placed on the straight line from the load back
# to its driver and driving the one placed before it
set repeaters 0
foreach branch $branches {
    lassign $branch pin x y driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set count [expr {int($distance / $reset_repeater_distance)}]
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / ($count + 1)}]
        set location [reset_place [expr {$x + ($driver_x - $x) * $share}] [expr {$y + ($driver_y - $y) * $share}]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location $location \
            -buffer_name reset_repeater_$repeaters -net_name reset_repeater_$repeaters]
        lappend tree_buffers $buffer
        set pin [get_pins -of_objects $buffer -filter "direction == input"]
        incr repeaters
    }
}
puts "reset tree: $repeaters repeaters"

# The loads left on the root net get a buffer of their own, so that the repair buffers on
# their long wires do not sit ahead of the tree.
set branch_pins [get_pins -of_objects [get_nets -of_objects $reset_pin] -filter "direction == input"]
set branch_pins [lmap pin $branch_pins { expr {[string match reset_* [get_full_name [get_cells -of_objects $pin]]] ? [continue] : $pin} }]
if {[llength $branch_pins] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $branch_pins -buffer_name reset_branch -net_name reset_branch
}
puts "reset tree: [llength $branch_pins] loads beside the tree"

foreach buffer $tree_buffers {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
