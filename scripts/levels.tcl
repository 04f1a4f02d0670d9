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
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        give_up "no annotation report: $text"
    }
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    puts "parasitics: $missing unannotated and [expr {[info exists partial] ? $partial : 0}] partly annotated drivers"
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
