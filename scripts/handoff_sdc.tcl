# Times a signed-off level in one mode and corner with one SDC, in a session of its own, and writes the
# worst slacks of its port paths and of all paths. With HANDOFF_ROLE project the SDC is the level's own,
# read as the sign-off reads it, and the session writes the constraints as read and, for the lane, the
# clock arrival at the budget reference pin. With HANDOFF_ROLE copy it is a hand-off copy, read with
# nothing else sourced.
set level $::env(HANDOFF_LEVEL)
set run $::env(HANDOFF_RUN)
set corner $::env(HANDOFF_CORNER)
set role $::env(HANDOFF_ROLE)
set out [open $::env(HANDOFF_OUT) w]

# liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/sg13g2_stdcell_$corner.lib $io/sg13g2_io_$io_corner.lib \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]
if {$level eq "calendula"} {
    lappend libraries $::env(HANDOFF_LANE_LIB)
}
foreach library $libraries {
    read_liberty $library
}

# netlist and parasitics of the sign-off run
read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/$corner.spef

# constraints
if {$role eq "project"} {
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    set ::env(CLK_PERIOD) $::env(HANDOFF_PERIOD)
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
} elseif {$role eq "copy"} {
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} { error "$command is defined before the copy is read" }
    }
    read_sdc $::env(HANDOFF_SDC)
} else {
    error "unknown role $role"
}
set_operating_conditions -analysis_type on_chip_variation

# budget reference of the lane
# The sign-off names the pin that it resolved, and a session of its own may settle on a neighbour
# within picoseconds, so the pin is taken by name.
if {$role eq "project" && $level eq "tracker_lane"} {
    set name $::env(HANDOFF_REFERENCE)
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        error "no rising arrival of clk at $name in: $report"
    }
    puts $out "reference_pin\t$name"
    puts $out "reference_early\t$early"
    puts $out "reference_late\t$late"
}

# the constraints as read, for the hand-off copy
if {$role eq "project"} {
    write_sdc -digits 6 $::env(HANDOFF_WRITE)
}

# the constraints as read, for the hand-off copy
if {$role eq "project"} {
    write_sdc -digits 6 $::env(HANDOFF_WRITE)
}

# worst slacks
# one path a group, so the worst is the least of them
proc worst {selection delay} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return none }
    return [format %.6f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach delay {max min} {
    puts $out "all_$delay\t[worst {} $delay]"
    puts $out "inputs_$delay\t[worst [list -from $inputs] $delay]"
    puts $out "outputs_$delay\t[worst [list -to $outputs] $delay]"
}
close $out
