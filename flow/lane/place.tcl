source [file dirname [info script]]/common.tcl

load_stage pdn
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# sizes
set density 0.65
set path_count 10

# the placer may pick neither the gates nor the bus keeper
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

buffer_ports -inputs -outputs

global_placement -routability_driven -density $density
estimate_parasitics -placement
repair_design

global_placement -timing_driven -routability_driven -incremental -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place

# reports
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]

proc report_placed_timing {report} {
    set out [open $report w]
    puts $out "corner  setup_wns  setup_tns  hold_wns  hold_tns"
    foreach corner {slow fast} {
        puts $out [format "%-6s  %9.3f  %9.3f  %8.3f  %8.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $out ""
    close $out
    report_checks -path_delay max -corner slow -path_group clk -group_path_count $::path_count \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -path_delay max -corner slow -from $::memory_outputs -group_path_count 3 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count $::path_count -endpoint_path_count 1 \
        -digits 3 >> $report
    report_checks -path_delay min -corner fast -to $::memory_inputs -group_path_count $::path_count \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
        >> $report
    report_checks -path_delay min -corner slow -to $::memory_inputs -group_path_count $::path_count \
        -endpoint_path_count 1 -digits 3 >> $report
    foreach corner {fast slow} {
        report_checks -path_delay min -corner $corner -to $::memory_inputs -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 3 >> $report
    }
    report_design_area >> $report
}

report_placed_timing $build/place_timing.rpt

# function mode, with the test controls held at 0
set lane_mode func
read_sdc $sdc_file
report_placed_timing $build/place_timing_func.rpt
