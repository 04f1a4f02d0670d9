set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# pads would be taken as buffers, and the scan flops only come in by the swap after the floorplan
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# registers stay as written, for the sign-off's register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach define $::env(SYNTH_DEFINES) { read_rtl -define $define }
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top tracker_lane {*}$sources
link_design tracker_lane

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC)

# the datapath gate is instantiated by hand and must survive as that exact cell
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort high -stages [file dirname $::env(NETLIST)]/stages

write_netlist -flat $::env(NETLIST)
report_cell_usage -flat > $::env(CELL_REPORT)
report_design_area >> $::env(CELL_REPORT)
report_checks -path_count 5 >> $::env(CELL_REPORT)
