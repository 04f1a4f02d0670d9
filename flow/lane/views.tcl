source [file dirname [info script]]/common.tcl

# One corner a session, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views

set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set rc_scale {slow 1.11 typ 1.0 fast 0.89}

read_liberty $platform/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
foreach cell $sram_cells {
    read_liberty $kit/sg13g2_sram/lib/${cell}_[dict get $sram_corner $corner].lib
}
read_db $build/$stage.odb

# the views' SDC has no driving cell, which would count into every arc
if {$stage ne "place"} { set clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)

# wire estimates of the corner, for the placed lane and for what extraction leaves out
set scale [dict get $rc_scale $corner]
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance [expr {20.0e-3 * $scale}]
}
set_wire_rc -signal -resistance [expr {2.07259e-03 * $scale}] -capacitance [expr {1.73072e-04 * $scale}]
set_wire_rc -clock -resistance [expr {2.48603e-03 * $scale}] -capacitance [expr {1.44812e-04 * $scale}]

# The routed lane is extracted, since the global-route estimate read 0.7 ns of setup short of
# sign-off's. Extraction has one set of rules, so its wires stay nominal at every corner.
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_extraction_rules_file $extraction_rules
    extract_parasitics -for_timing
}

write_timing_model -library_name tracker_lane_$corner $views/tracker_lane_$corner.lib

# The model's insertion delay is the tree's latest, but the top's port budgets count from the mean
# arrival at the port registers, which the clock gates leave earlier than the latest. That mean goes
# to the top's tree stage, which delays the lanes' clock pins to meet it.
set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk rst_n test_mode scan_en} || [string match scan_in* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] { lappend port_registers [get_cells -of_objects $pin] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
set arrivals {}
foreach cell [lsort -unique $port_registers] {
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    with_output_to_variable text { report_arrival -digits 4 [get_pins -of_objects $cell -filter "name == CLK"] }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clock arrival at [get_full_name $cell]" }
    lappend arrivals $late
}
if {[llength $arrivals] < 100} { error "only [llength $arrivals] port registers found" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $views/tracker_lane_$corner.port_latency w]
puts $out [format %.4f $mean]
close $out
puts [format "lane: %d port registers, mean clock arrival %.3f ns at the %s corner" [llength $arrivals] $mean $corner]

if {$corner eq "slow"} {
    # abstract
    # Every layer in use is closed over the whole block, except TopMetal1. It holds only the supply
    # straps, which are pins, so the top's grid can drop its vias onto them and nothing else is covered.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    error "signal net [$net getName] has a TopMetal1 shape, so the abstract cannot open TopMetal1"
                }
            }
        }
    }
    set def [open $build/$stage.def]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        if {[string match "END NETS*" $line]} break
        if {$in_nets && [string match "*TopMetal1*" $line]} {
            error "a signal net is routed on TopMetal1, so the abstract cannot open TopMetal1: $line"
        }
    }
    close $def

    set closed $views/tracker_lane_closed.lef
    write_abstract_lef -bloat_occupied_layers $closed
    set source [open $closed]
    set lef [open $views/tracker_lane.lef w]
    set obstruction 0
    set skip 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "TopMetal1"}] }
        if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0; set skip 0 }
        if {!$skip} { puts $lef $line }
    }
    close $source
    close $lef
}
