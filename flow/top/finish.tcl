set stage_input eco
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# signal ports
# Each signal port keeps one pin, on Metal5 over its bond pad, because the router's checker takes
# one pin a port and no signal may run above Metal5. The bond pad joins all metals anyway.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set outline {}
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        if {$outline eq "" || [$box dx] > [lindex $outline 4]} {
            set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box dx]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $metal5 {*}[lrange $outline 0 3]
    $pin setPlacementStatus FIRM
}

# checks on the routed layout
global_connect
check_placement -verbose
check_antennas -report_file $build/antenna.rpt
drt::check_drc -output_file $build/final_drc.rpt

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} \
    $build/final_power.v


# extracted timing
# Each bond pad only abuts its pad cell's pin, which extraction counts as an open on the 40 signal
# ports, so it is told to keep its result. The timer does not take the extraction by
# itself, so it is written to a SPEF file and read back.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $build/final.spef
read_corner_parasitics $build/final.spef
report_design_area
foreach {corner delay} {slow max fast min} {
    puts [format "extracted, %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_clock_skew
report_reset_slack
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# host outputs, for the correlation with the sign-off
foreach port {spi_miso irq bist_fail} {
    foreach {corner delay} {slow max fast min slow min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner] 0]
        puts [format "host output %s, %s %s: slack %.3f ns" $port $corner $delay [get_property $path slack]]
    }
}
