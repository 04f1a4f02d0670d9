set stage_input pdn
source [file join [file dirname [info script]] setup.tcl]
read_flow_constraints
set_flow_rc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# result pins
# The flow leaves the result pins' window against res_clk to sign-off, so repair would size their paths
# for area alone and the pins would drift apart. Each pin of the group, res_clk included, is driven
# through one sg13g2_buf_8 beside its pad, the test-mode muxes ahead of res_data[7:0] get the stronger
# drive, as does an inverter ahead of a pin, and these cells and nets are kept from repair.
set result_muxes {}
foreach pad [get_cells u_pad_res_*] {
    set pad_pin [get_pins -of_objects $pad -filter "direction == input"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == output"]]
    if {[string match sg13g2_mux2_* [get_property $driver ref_name]]} {
        replace_cell $driver sg13g2_mux2_2
        lappend result_muxes $driver
    }
    if {[string match sg13g2_inv_* [get_property $driver ref_name]]} {
        replace_cell $driver sg13g2_inv_4
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pad_pin] \
        -buffer_name [get_name $pad]_drive -net_name [get_name $pad]_drive]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects $pad_pin]
    set driver_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    if {[llength [get_pins -of_objects $driver_net -filter "name == SCD"]] == 0} {
        set_dont_touch $driver_net
    }
}

# Before the tree the forwarded clocks carry no latency, so their pins miss by the whole pad delay.
# Timing-driven placement then strung inverter pairs between a result flop and its pad's buffer, so
# these pins are left out of placement's timing and judged once the tree is built.
set forwarded_ports [get_ports {res_data[*] res_valid res_sof adc_fsync}]
set_false_path -to $forwarded_ports

# global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# The last cell of each result pin and its drive buffer are moved to the core's edge level with the
# pad, so that the window between the pins depends on their clock arrival alone.
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
foreach pad [get_cells u_pad_res_* -filter "ref_name =~ sg13g2_IOPad*"] {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [get_pins -of_objects $pad -filter "direction == input"]] -filter "direction == output"]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [get_pins -of_objects $buffer -filter "direction == input"]] -filter "direction == output"]]
    set pad_box [[$block findInst [get_full_name $pad]] getBBox]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    [$block findInst [get_full_name $buffer]] setLocation [expr {$core_right - [ord::microns_to_dbu 15.0]}] $y
    [$block findInst [get_full_name $driver]] setLocation [expr {$core_right - [ord::microns_to_dbu 30.0]}] $y
}

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# A result flop's output also feeds its enable multiplexer and the next flop of its chain, or the
# test-mode multiplexer of another result pin when its chain ends there, and these can lie far away.
# Those loads get a buffer of their own beside the flop, so that the flop drives only the short wire
# to its pad's buffer, and that net is then kept from repair.
foreach buffer [get_cells u_pad_res_*_drive*] {
    set buffer_pin [get_pins -of_objects $buffer -filter "direction == input"]
    set driver_net [get_nets -of_objects $buffer_pin]
    set driver [get_cells -of_objects [get_pins -of_objects $driver_net -filter "direction == output"]]
    set other_loads [get_pins -of_objects $driver_net -filter "direction == input"]
    set other_loads [lmap pin $other_loads {
        if {[string match u_pad_res_*_drive* [get_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set pin
    }]
    if {[llength $other_loads] > 0} {
        unset_dont_touch $driver_net
        lassign [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $other_loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name [get_name $buffer]_loads -net_name [get_name $buffer]_loads
    }
    set_dont_touch $driver_net
}
# the stitch and the buffers above rewire the muxes, so these are held only now
foreach mux $result_muxes {
    set_dont_touch $mux
}

# The result flop behind a test-mode multiplexer is placed beside it, and its other loads get a buffer
# of their own, as above. Left to placement, such a flop once sat far enough away to put its pin
# 1.2 ns late.
set result_flops {}
foreach mux $result_muxes {
    set data_pin [get_pins -of_objects $mux -filter "name == A0"]
    set flop_net [get_nets -of_objects $data_pin]
    set flop [get_cells -of_objects [get_pins -of_objects $flop_net -filter "direction == output"]]
    if {![string match sg13g2_sdfrbpq_* [get_property $flop ref_name]]} {
        error "[get_full_name $mux] takes [get_full_name $flop] ([get_property $flop ref_name]), not a result flop"
    }
    lappend result_flops $flop
    set other_loads [lmap pin [get_pins -of_objects $flop_net -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $data_pin]} continue
        set pin
    }]
    lassign [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation] x y
    [[ord::get_db_block] findInst [get_full_name $flop]] setLocation [expr {$x - [ord::microns_to_dbu 15.0]}] $y
    if {[llength $other_loads] > 0} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $other_loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name [get_name $mux]_loads -net_name [get_name $mux]_loads
    }
    set_dont_touch $flop_net
}

# The east column is nearly full, and later legalization moved these cells hundreds of microns from
# their pads, so once legal they are fixed in place.
detailed_placement
foreach buffer [get_cells u_pad_res_*_drive*] {
    foreach cell [list $buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [get_pins -of_objects $buffer -filter "direction == input"]] -filter "direction == output"]]] {
        [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
    }
}
foreach flop $result_flops {
    [[ord::get_db_block] findInst [get_full_name $flop]] setPlacementStatus FIRM
}

# repair
estimate_parasitics -placement
repair_design_with_test_mode
detailed_placement
repair_timing -setup -setup_margin 0.1 -within_reach
detailed_placement
improve_placement

# reset tree, clear of the lanes' 10 um halos
set reset_pin [get_pins u_lane0/rst_n]
set reset_keepout_cells {u_lane0 u_lane1}
set reset_keepout_margin 12.0
source [file join [file dirname [info script]] .. reset_tree.tcl]

# spares, and the metal revision's tie pairs side by side
set spare_pitch 130.0
set spare_clock_net [[[[[ord::get_db_block] findInst u_lane0] findITerm clk] getNet] getName]
set spare_extra {u_spi_regs.* u_result_port.*}
set spare_pairs {}
foreach bit {0 1 2 3} {
    set prefix u_spi_regs.u_metal_revision.g_bit\[$bit\]
    lappend spare_pairs [list metal_revision_$bit $prefix.u_high $prefix.u_low]
}
set spare_list $build/spares.txt
source [file join [file dirname [info script]] .. spares.tcl]

detailed_placement
check_placement -verbose
global_connect

# placed timing
estimate_parasitics -placement
report_design_area
foreach {corner delay} {slow max fast min} {
    puts [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
report_reset_slack
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def
