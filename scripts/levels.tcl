set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs {
    slow {
        sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
    }
}
set lanes {u_lane0 u_lane1}

proc give_up {message} {
    puts "FAIL: $message"
    puts "$::check_name check failed"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
    set path $::env($variable)
    if {![file isfile $path]} { give_up "$variable: $path does not exist" }
    return $path
}

proc setting {variable allowed} {
    if {![info exists ::env($variable)] || $::env($variable) ni $allowed} {
        give_up "$variable must be one of: $allowed"
    }
    return $::env($variable)
}

proc read_corner {corner} {
    foreach file [dict get $::corner_libs $corner] {
        if {![file isfile $::kit/$file]} { give_up "$::kit/$file does not exist" }
        read_liberty $::kit/$file
    }
}

# Every net with a driver must carry parasitics, or the timing would be that of an unrouted design.
# A signal port's net only joins its bond pad to its pad cell by abutment, and an output that the top
# leaves unread has no wire either, so extraction gives such nets nothing. They are counted apart, and
# every other unannotated driver fails the check.
proc unread_output {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 1 }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 \
        && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

proc pad_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { set net [get_nets -quiet [get_full_name $pin]] }
    if {$net eq ""} { return 0 }
    foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $other]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} { return 0 }
    }
    return 1
}

proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        give_up "no annotation report: $text"
    }
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    set missing 0
    set pads 0
    set unread 0
    set names {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { give_up "unannotated driver $name is neither a pin nor a port" }
        if {[pad_net $pin]} {
            incr pads
        } elseif {[unread_output $pin]} {
            incr unread
        } else {
            incr missing
            lappend names $name
        }
    }
    if {$pads + $unread + $missing != $listed} {
        give_up "the annotation report lists $listed unannotated drivers, and [expr {$pads + $unread + $missing}] were read"
    }
    puts "parasitics: $missing unannotated drivers, $pads pad nets without wire, $unread unread outputs,\
        [expr {[info exists partial] ? $partial : 0}] partly annotated drivers"
    if {$missing} { puts "unannotated: [lrange $names 0 9]" }
    return $missing
}

proc read_design {level corner} {
    read_corner $corner
    switch $level {
        lane {
            read_verilog [input_file LANE_NETLIST]
            link_design tracker_lane
            read_spef [input_file LANE_SPEF]
        }
        top {
            read_liberty [input_file LANE_LIB]
            read_verilog [input_file TOP_NETLIST]
            link_design calendula
            read_spef [input_file TOP_SPEF]
        }
        flat {
            read_verilog [input_file LANE_NETLIST]
            read_verilog [input_file TOP_NETLIST]
            link_design calendula
            read_spef [input_file TOP_SPEF]
            foreach lane $::lanes { read_spef -path $lane [input_file LANE_SPEF] }
        }
    }
}

proc read_constraints {level mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::lane_mode $mode
    set ::clock_tree_built 1
    if {$level eq "lane"} {
        read_sdc [input_file LANE_SDC]
    } else {
        read_sdc [input_file TOP_SDC]
    }
    set_propagated_clock [all_clocks]
}
