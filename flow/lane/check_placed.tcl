source [file dirname [info script]]/common.tcl

load_stage place
set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# every object query of the constraints must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [real_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { fail "$::mode: COMMAND $args matches nothing" }
        return $found
    }]
}

# constraints in every mode
foreach mode {func bist shift} {
    set ::mode $mode
    set ::lane_mode $mode
    with_output_to_variable messages { read_sdc $sdc_file }
    foreach line [split $messages \n] {
        if {[regexp {^FAIL} $line]} { puts $line }
        if {[regexp {Warning|Error} $line]} { fail "$mode: $line" }
    }
    with_output_to_variable messages { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
    foreach line [split $messages \n] {
        if {[regexp {^Warning} $line]} { fail "$mode: $line" }
    }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    incr macros
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "macro $name has orientation [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
if {$macros != 5} { fail "$macros macros, not 5" }

with_output_to_variable messages { check_placement -verbose }
foreach line [split $messages \n] {
    if {[regexp {Error|violation} $line]} { fail "placement: $line" }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL"} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

if {$failures > 0} {
    puts "placed check failed: $failures findings"
    exit 1
}
puts "placed check passed"
