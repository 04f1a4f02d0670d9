set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# libraries
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(LANE_LIB_SLOW)
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
read_lef $::env(LANE_LEF)

# Pads may only stand where the source puts them, or input pads end up as buffers.
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set files [split [string trim [read [open $::env(TOP_FILES)]]] "\n"]
read_rtl -top calendula -blackbox tracker_lane -define $::env(TOP_DEFINES) {*}$files
link_design calendula
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(TOP_SDC)

# metal revision ties
# Every pair keeps both cells and their nets, though one output of each pair is open. Otherwise
# the open cell is removed and the other may fold into the read mux as a constant.
set revision_cells [get_cells -quiet u_spi_regs.u_metal_revision.g_bit*.u_*]
set revision_nets [get_nets -quiet {u_spi_regs.u_metal_revision.high* u_spi_regs.u_metal_revision.low*}]
if {[llength $revision_cells] != 8 || [llength $revision_nets] != 8} {
    error "metal revision: [llength $revision_cells] tie cells and [llength $revision_nets] nets found, 8 of each expected"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

synthesize
write_netlist $out/synth.v
report_results
report_cell_usage
report_checks -path_delay max -group_path_count 3 -format end
