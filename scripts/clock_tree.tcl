set check_name "clock tree"
source [file join [file dirname [info script]] levels.tcl]

set corner [setting CHECK_CORNER {slow fast}]
set level [setting CLOCK_LEVEL {lane top flat}]
puts "clock tree: $level, corner $corner"

read_design $level $corner
read_constraints $level func
set missing [check_annotation]
set clock [get_clocks clk]
if {![llength $clock]} { give_up "no clock clk" }
set period [get_property $clock period]

# Limits. The port budgets of both levels count from each level's mean clock arrival and share the period,
# so a boundary register clocked away from that mean, or a lane mean apart from the top's, takes the
# difference from the path. Only the 0.3 ns setup uncertainty covers it, with jitter, so each is held to
# 3% of the period (0.26 ns). Derates of 5% early and late cost up to 10% of the latency two registers
# do not share, so 3 ns of insertion delay behind the clock pad would spend the 0.3 ns a second time.
set spread_limit [expr {0.03 * $period}]
set offset_limit [expr {0.03 * $period}]
set insertion_limit 3.0

# late arrival of the rising clock edge at a register's clock pin, in ns
proc latency {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

# flops only: macros, clock gates, latches and the lanes' views are no sinks of the tree
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_*df* [get_property $cell ref_name]]} { lappend found $pin }
    }
    return $found
}

proc clock_pins_of {pins} {
    set cells [get_cells -of_objects $pins]
    if {![llength $cells]} { return {} }
    register_clock_pins [get_pins -of_objects $cells -filter "name == CLK"]
}

proc measure {label pins} {
    set values {}
    foreach pin $pins {
        set value [latency $pin]
        if {$value eq ""} { give_up "$label: no propagated clock arrival at [get_full_name $pin]" }
        lappend values $value
    }
    if {![llength $values]} { give_up "$label: no registers" }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-28s %6d registers  latency %6.3f to %6.3f ns, mean %6.3f ns, skew %6.3f ns" \
        $label [llength $values] $low $high $mean [expr {$high - $low}]]
    return [list $low $high $mean]
}

# registers on the paths through a set of boundary pins, on the near or far side of it
proc boundary_registers {inputs outputs keep} {
    set reached {}
    if {[llength $inputs]} { lappend reached {*}[get_fanout -from $inputs -endpoints_only -flat] }
    if {[llength $outputs]} { lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat] }
    set found {}
    foreach pin $reached {
        if {[regexp {^u_lane[01]/} [get_full_name $pin]] == $keep} { lappend found $pin }
    }
    return [clock_pins_of $found]
}

proc spread {label pins} {
    lassign [measure $label $pins] low high mean
    set worst [expr {max($high - $mean, $mean - $low)}]
    if {$worst > $::spread_limit} {
        lappend ::failures [format "$label: a register is clocked %.3f ns from their mean, more than %.3f ns" \
            $worst $::spread_limit]
    }
    return $mean
}

# Latencies count from the clock pad's output at the top, whose delay every register shares.
proc clock_source {} {
    set pad [get_cells -of_objects [get_nets -of_objects [get_ports clk_in]] -filter "ref_name =~ sg13g2_IOPad*"]
    if {[llength $pad] != 1} { give_up "clk_in reaches [llength $pad] cells, not its pad" }
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set value [latency $output]
    if {$value eq ""} { give_up "no clock arrival at [get_full_name $output]" }
    puts [format "clock pad output at %.3f ns" $value]
    return $value
}

proc insertion {label pins source} {
    lassign [measure $label $pins] low high mean
    set delay [expr {$high - $source}]
    puts [format "%s: insertion delay %.3f ns (limit %.3f ns)" $label $delay $::insertion_limit]
    if {$delay > $::insertion_limit} {
        lappend ::failures [format "$label: insertion delay %.3f ns exceeds %.3f ns" $delay $::insertion_limit]
    }
}

# clock, reset and scan pins reach every register and are left out
proc test_pin {name} {
    foreach pattern {clk rst_n test_mode scan_en scan_in*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set all_pins [register_clock_pins [all_registers -edge_triggered -clock_pins]]
set failures {}
if {$missing > 0} { lappend failures "$missing drivers have no parasitics" }

switch $level {
    lane {
        insertion "lane registers" $all_pins 0.0
        set inputs [lmap port [all_inputs] {
            if {[test_pin [get_full_name $port]]} continue
            set port
        }]
        spread "lane port registers" [boundary_registers $inputs [all_outputs] 0]
    }
    top {
        insertion "top registers" $all_pins [clock_source]
        set inputs {}
        set outputs {}
        foreach lane $lanes {
            foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
                if {![test_pin [get_property $pin lib_pin_name]]} { lappend inputs $pin }
            }
            lappend outputs {*}[get_pins -of_objects [get_cells $lane] -filter "direction == output"]
        }
        spread "top registers at the lanes" [concat [boundary_registers $outputs {} 0] \
            [boundary_registers {} $inputs 0]]
    }
    flat {
        insertion "all registers" $all_pins [clock_source]
        set inputs {}
        set outputs {}
        foreach lane $lanes {
            foreach pin [get_pins $lane/* -filter "direction == input"] {
                if {![test_pin [lindex [split [get_full_name $pin] /] end]]} { lappend inputs $pin }
            }
            lappend outputs {*}[get_pins $lane/* -filter "direction == output"]
        }
        set lane_mean [spread "lane port registers" [boundary_registers $inputs $outputs 1]]
        set top_mean [spread "top registers at the lanes" [concat [boundary_registers $outputs {} 0] \
            [boundary_registers {} $inputs 0]]]
        set offset [expr {$lane_mean - $top_mean}]
        puts [format "boundary offset %.3f ns (limit %.3f ns)" $offset $offset_limit]
        if {abs($offset) > $offset_limit} {
            lappend failures [format "the lanes' port registers are clocked %.3f ns from the top's, more than %.3f ns" \
                $offset $offset_limit]
        }
    }
}

report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

foreach failure $failures { puts "FAIL: $level $corner: $failure" }
if {[llength $failures]} {
    puts "clock tree check failed"
    exit 1
}
puts "clock tree check passed"
