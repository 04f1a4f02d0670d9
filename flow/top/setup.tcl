set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)

# corners
set corner_libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(LANE_LIB_SLOW)] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(LANE_LIB_FAST)]]
define_corners slow fast
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

if {![info exists stage_input]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $::env(LANE_LEF)
} else {
    read_db $build/$stage_input.odb
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The function mode holds scan_en at 0. The flow frees it, so that its net gets a buffer tree
# and the shift paths get hold repair.
proc read_flow_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
}

# Design repair leaves nets under case analysis alone, so test_mode is freed while it runs, to give
# the pad's wide fanout a buffer tree. Timing repair keeps it at 0.
proc repair_design_with_test_mode {} {
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports test_mode]
}

# recovery and removal at the reset pins of the top's registers and at the lanes' rst_n
proc report_reset_slack {} {
    set pins [concat [get_pins -hierarchical */RESET_B] [get_pins {u_lane0/rst_n u_lane1/rst_n}]]
    foreach {corner delay check} {slow max recovery fast max recovery slow min removal fast min removal} {
        set paths [find_timing_paths -path_delay $delay -to $pins -corner $corner]
        if {[llength $paths] == 0} { error "no $check path to the reset pins at the $corner corner" }
        puts [format "reset %s at the %s corner: worst slack %.3f ns" $check $corner \
            [get_property [lindex $paths 0] slack]]
    }
}
