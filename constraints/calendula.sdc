set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift}} {
    error "calendula.sdc: unknown mode $mode"
}

# core clock
# The functional period is the grade's, which each sign-off configuration and the flow set.
if {![info exists ::env(CLK_PERIOD)]} {
    error "calendula.sdc: CLK_PERIOD is not set"
}
set function_period $::env(CLK_PERIOD)
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period $function_period
}
create_clock -name clk -period $clk_period [get_ports clk_in]

# forwarded clocks
create_generated_clock -name adc_sclk -source [get_ports clk_in] -divide_by 8 [get_ports adc_sclk]
create_generated_clock -name res_clk -source [get_ports clk_in] -divide_by 2 [get_ports res_clk]

# margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
    # The chains shift with test mode and scan enable held high and reset released.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Functional and BIST operation keep both test inputs low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set result_ports [get_ports {res_data[*] res_valid res_sof}]
set_load 10.0 $result_ports
set_load 10.0 [get_ports res_clk]
set_load 5.0 [get_ports {adc_sclk adc_fsync spi_miso irq bist_fail}]

# asynchronous inputs
set async_inputs [get_ports {spi_sck spi_cs_n spi_mosi sample_tick}]
if {$mode ne "shift"} {
    lappend async_inputs {*}[get_ports rst_n]
}
# Each of these pins enters through a two-stage synchronizer (rst_n through the reset synchronizer),
# so only the path to the first stage is bounded, by one functional period in every mode.
set_max_delay $function_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# host outputs
# spi_miso is sampled half an spi_sck period (at least 50 ns) after it changes, and irq and bist_fail are
# sticky flags, so each only has to settle at its pin within the clk_in period that launches it. In shift
# mode they have 10 ns of the period left for the tester.
if {$mode eq "shift"} {
    set_output_delay -clock clk -max 10.0 [get_ports {spi_miso irq bist_fail}]
} else {
    set_output_delay -clock clk -max 0.0 [get_ports {spi_miso irq bist_fail}]
}
set_output_delay -clock clk -min 0.0 [get_ports {spi_miso irq bist_fail}]

# adc interface
if {$mode eq "shift"} {
    # The tester holds each scan input 4 ns after the clk_in edge, as the ADCs hold their data.
    set_input_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports {adc_data[*]}]
    set_input_delay -clock clk -min 4.0 [get_ports {adc_data[*]}]
    set_output_delay -clock clk -max [expr {0.4 * $clk_period}] [get_ports adc_fsync]
    set_output_delay -clock clk -min 0.0 [get_ports adc_fsync]
} else {
    set_input_delay -clock adc_sclk -max 14.0 [get_ports {adc_data[*]}]
    set_input_delay -clock adc_sclk -min 4.0 [get_ports {adc_data[*]}]
    # The receiver captures each bit exactly three clk cycles after the edge that raises adc_sclk, as an
    # assertion in the receiver checks, and the bit holds until the next adc_sclk period.
    set_multicycle_path -setup -end 3 -from [get_ports {adc_data[*]}]
    set_multicycle_path -hold -end 2 -from [get_ports {adc_data[*]}]

    # An ADC samples adc_fsync on the rising edge of adc_sclk, with 5 ns of setup and hold.
    set_output_delay -clock adc_sclk -max 5.0 [get_ports adc_fsync]
    set_output_delay -clock adc_sclk -min -5.0 [get_ports adc_fsync]
    # adc_fsync is launched on the clk edge that lowers adc_sclk, half an adc_sclk period before it is
    # sampled and half a period after the rising edge before it.
    set_multicycle_path -setup -start 4 -to [get_ports adc_fsync]
    set_multicycle_path -hold -start 7 -to [get_ports adc_fsync]
}

# result interface
if {$mode eq "shift"} {
    set_output_delay -clock clk -max [expr {0.4 * $clk_period}] $result_ports
    set_output_delay -clock clk -min 0.0 $result_ports
} else {
    # Data change on the clk edge that lowers res_clk and must stay within 1.5 ns of that edge at the
    # pads, so setup and hold compare them with the fall of res_clk from the same clk edge.
    set_output_delay -clock res_clk -clock_fall -max -1.5 $result_ports
    set_output_delay -clock res_clk -clock_fall -min 1.5 $result_ports
    set_multicycle_path -setup -start 0 -to $result_ports
    set_multicycle_path -hold -start -1 -to $result_ports
}
