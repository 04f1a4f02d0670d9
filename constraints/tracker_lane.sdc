# mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::lane_mode]} { set mode $::lane_mode }

# clk
# The functional period is the grade's, which each sign-off configuration and the flow set.
if {![info exists ::env(CLK_PERIOD)]} {
    error "tracker_lane.sdc: CLK_PERIOD is not set"
}
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period $::env(CLK_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The layout flow names no mode and leaves both controls free, so that the scan enable
# tree is buffered and its paths are timed at the function clock.
switch $mode {
    func - bist {
        # scan is off in function and BIST, so the scan muxes and the gate's test enable are held off
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # shift holds test mode and the enable on, and the reset off, as the chip's test mode does
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports rst_n]
    }
}

# ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 $outputs

# port budgets against the top's registers across the channel
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
