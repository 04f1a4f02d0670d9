set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)

# corners
# The standard cells' Liberty is the platform's, which the sign-off reads.
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(LANE_LIB_SLOW)] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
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

# extracted parasitics
# Each corner reads the extraction with its capacitance scaled as the sign-off scales it, by 1.12 for
# maximum RC at the slow corner and 0.88 for minimum RC at the fast one. The nets of the signal ports are
# left out, so that they are timed by the pad pins and the board load alone, as at sign-off. Extraction
# counts the bond pad's metal stack as 1.6 pF of wire on each of them. Behind the board's driver on
# clk_in that added 1.9 ns of clock source delay to every output path, and the host outputs came out
# 2 ns short of the sign-off.
set corner_rc_scale [dict create slow 1.12 fast 0.88]

proc read_corner_parasitics {spef} {
    set source [open $spef]
    set header {}
    set nets {}
    set net {}
    set port_count 0
    set started 0
    while {[gets $source line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [list $line]
            set port 0
            set others 0
            set started 1
        } elseif {!$started} {
            lappend header $line
        } elseif {[llength $net]} {
            lappend net $line
            if {[string match {\*P *} $line]} { set port 1 }
            if {[string match {\*I *} $line] && ![regexp {\*D (sg13g2_IOPad\S+|bondpad_\S+)$} $line]} { set others 1 }
            if {[string match {\*END*} $line]} {
                if {$port && $others} { error "$spef: port net [lindex $net 0 1] reaches more than its pad" }
                if {$port} { incr port_count } else { lappend nets [join $net \n] }
                set net {}
            }
        }
    }
    close $source
    if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} [join $header \n] -> unit_value unit]} { error "$spef: no *C_UNIT" }
    puts "$spef: [llength $nets] nets, $port_count signal port nets left out"

    dict for {corner scale} $::corner_rc_scale {
        set file [file rootname $spef]_$corner.spef
        set target [open $file w]
        foreach line $header {
            if {[string match {\*C_UNIT*} $line]} { set line "*C_UNIT [expr {$unit_value * $scale}] $unit" }
            puts $target $line
        }
        puts $target [join $nets \n\n]
        close $target
        read_spef -corner $corner $file
    }
}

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

# wire estimates
# The platform's layer and wire values stand, but its vias are a tenth of the technology LEF's
# resistance, which the sign-off extracts with. set_layer_rc also writes the database's cut
# layers, so every later extraction takes the LEF's values too.
proc set_flow_rc {} {
    source $::platform/setRC.tcl
    foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
    }
}
