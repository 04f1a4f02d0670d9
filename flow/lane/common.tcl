set build $::env(LANE_BUILD)
set sdc_file $::env(LANE_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# views
# the technology and cell LEF are the flow platform's, which the sign-off reads too; the kit's own
# technology LEF names a TopMetal1 via rule that the platform's lacks
proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach cell $::sram_cells { read_lef $::kit/sg13g2_sram/lef/$cell.lef }
}

# The standard cells' Liberty is the platform's, which the sign-off reads. The kit's newer release
# gives pin capacitances as ranges that the timer takes low on early paths.
proc read_timing {} {
    define_corners slow fast
    read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach cell $::sram_cells {
        read_liberty -corner slow $::kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
        read_liberty -corner fast $::kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
    }
}

proc load_stage {name} {
    read_timing
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# wire estimates: max RC at the slow corner, min RC at the fast one, about 11% either side of nominal
# Vias take the technology LEF's resistance (20 ohm a cut), which the sign-off extracts with. The
# platform's settings give a tenth of it.
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
proc set_corner_rc {} {
    foreach {corner scale} {slow 1.11 fast 0.89} {
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance [expr {20.0e-3 * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] \
            -capacitance [expr {1.73072e-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] \
            -capacitance [expr {1.44812e-04 * $scale}]
    }
}

# routing layers; signals stay off TopMetal1 and TopMetal2, which carry supply
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# SRAM inputs and the nets behind them, back through buffers and delay cells to the last flop
proc memory_input_nets {} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set nets {}
    foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
        if {[string match *CLK [get_property $pin lib_pin_name]]} continue
        set net [get_nets -quiet -of_objects $pin]
        while {[llength $net]} {
            lappend nets $net
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![regexp {^sg13g2_(buf_|dlygate)} [get_property $cell ref_name]]} break
            set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return [lsort -unique $nets]
}

# timing reports of a stage
proc report_stage_timing {report {path_count 10}} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
    set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
    set out [open $report w]
    puts $out "corner  setup_wns  setup_tns  hold_wns  hold_tns"
    foreach corner {slow fast} {
        puts $out [format "%-6s  %9.3f  %9.3f  %8.3f  %8.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $out ""
    close $out
    report_checks -path_delay max -corner slow -path_group clk -group_path_count $path_count \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -path_delay max -corner slow -from $memory_outputs -group_path_count 3 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count $path_count -endpoint_path_count 1 \
        -digits 3 >> $report
    report_checks -path_delay min -corner fast -to $memory_inputs -group_path_count $path_count \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
        >> $report
    report_checks -path_delay min -corner slow -to $memory_inputs -group_path_count $path_count \
        -endpoint_path_count 1 -digits 3 >> $report
    foreach corner {fast slow} {
        report_checks -path_delay min -corner $corner -to $memory_inputs -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 3 >> $report
    }
    report_design_area >> $report
}

# extraction rules, the kit's own
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
