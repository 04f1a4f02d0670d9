set stage_input finish
source [file join [file dirname [info script]] .. top setup.tcl]
set eco_build $::env(ECO_BUILD)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# forwarded clock pins, left to sign-off as in the frozen flow
set forwarded_ports [get_ports {res_data[*] res_valid res_sof adc_fsync}]
set_false_path -to $forwarded_ports
set_false_path -from [get_ports {adc_data[*]}]

set block [ord::get_db_block]
set db [ord::get_db]

set start {}
set fillers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set start $name [list [$inst getLocation] $master [$inst getOrient]]
    if {[string match sg13g2_fill_* $master]} {
        dict set fillers [list $master {*}[$inst getLocation]] $name
    }
}

remove_fillers
global_route -start_incremental

# edits
# The reset tree's nets are kept from repair, so their flag is lifted while a pin joins them.
proc join_net {iterm net} {
    set kept [expr {[$net isDoNotTouch] eq "1"}]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# New names keep the frozen netlist's form, in which a bracket is part of the name and not a bus index.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set edits [open $::env(ECO_EDITS)]
set touched {}
set changed_registers {}
set removed_nets 0
set added 0
set removed 0
while {[gets $edits line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
            if {[[$inst getMaster] isSequential]} { lappend changed_registers $name }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr added
        }
        net {
            odb::dbNet_create $block [escaped [lindex $words 1]]
        }
        connect {
            lassign $words - name pin net_name
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "eco: no net $net_name" }
            join_net [[$block findInst $name] findITerm $pin] $net
            dict set touched $net_name 1
        }
        reconnect {
            lassign $words - name pin net_name
            lappend changed_registers $name
            set iterm [[$block findInst $name] findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            set old_net [$iterm getNet]
            set kept [expr {[$old_net isDoNotTouch] eq "1"}]
            $old_net setDoNotTouch 0
            $iterm disconnect
            $old_net setDoNotTouch $kept
            join_net $iterm [$block findNet $net_name]
            dict set touched $net_name 1
        }
        remove {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { error "eco: no instance [lindex $words 1]" }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
close $edits

# nets that the removed gates leave without pins
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed_nets
    }
}
puts "eco: $added cells added, $removed removed, $removed_nets nets left empty and removed"
global_connect

# New cells go into free sites near their places. The frozen cells are locked meanwhile.
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::start $name] 1] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells

# Repair may only touch what the edits changed: every other net and every frozen cell is held,
# and frozen cells stay locked.
proc hold_frozen {} {
    set ::held {}
    set ::locked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $::touched [$net getName]] || [$net isDoNotTouch] eq "1"} continue
        $net setDoNotTouch 1
        lappend ::held $net
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start [$inst getName]]} continue
        if {[$inst isDoNotTouch] ne "1"} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc release_frozen {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net at a new cell are routed again, and those of the kept nets whose pins changed.
proc route_changed_nets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set ::touched [$net getName] 1
        }
    }
    dict for {name -} $::touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            # removed by repair
            dict unset ::touched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}

# slack at the registers whose input cones changed
proc report_changed_slack {label} {
    set pins {}
    foreach name $::changed_registers {
        lappend pins [get_pins "[[[ord::get_db_block] findInst $name] getName]/D"]
    }
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -sort_by_slack]
        puts [format "%s, %s %s: worst slack at the changed registers %.3f ns" $label $corner $delay \
            [get_property [lindex $paths 0] slack]]
    }
}

# The new cones load some kept nets beyond the fanout limit, so design repair runs first on the
# placed cells, and the changed nets are routed globally.
hold_frozen
estimate_parasitics -placement
repair_design
release_frozen
place_new_cells
route_changed_nets

# On the global routes the new cones' long wires show, so design and timing repair run again.
global_route -start_incremental
hold_frozen
estimate_parasitics -global_routing
report_changed_slack "global routes"
repair_design
repair_timing -setup -setup_margin 0.3
report_changed_slack "global routes after repair"
release_frozen
place_new_cells
route_changed_nets
check_placement -verbose


# fill, with the frozen names where a filler comes back unchanged
proc place_fillers {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set new_fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        if {![$inst rename "eco_fill_[llength $new_fillers]"]} { error "eco: cannot rename [$inst getName]" }
        lappend new_fillers $inst
    }
    set kept 0
    set count 0
    foreach inst $new_fillers {
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $::fillers $key]} {
            set name [dict get $::fillers $key]
            incr kept
        } else {
            set name "eco_fill_new_$count"
            incr count
        }
        if {![$inst rename $name]} { error "eco: cannot rename [$inst getName] to $name" }
    }
    puts "eco: fillers, $kept as before and $count new"
    global_connect
}

proc route_detail {} {
    detailed_route -output_drc $::eco_build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter 64 -verbose 1
}

place_fillers
route_detail

# Routed wires can load a kept net beyond its limit where the global route did not (a flop's
# output went from under 300 fF to 529 fF), so design and timing repair run once more on the
# extracted layout, and the nets that they change are routed again. The margins cover the
# sign-off's slow corner, which scales wire capacitance by about 11% over this extraction and
# read a read multiplexer path 0.6 ns slower than this stage did.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults -for_timing
report_changed_slack "routed"
remove_fillers
global_route -start_incremental
hold_frozen
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.8
report_changed_slack "routed after repair"
release_frozen
place_new_cells
route_changed_nets
place_fillers
route_detail

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] location master
    if {$location ne [$inst getLocation]} {
        puts "eco: moved $name from $location to [$inst getLocation]"
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        puts "eco: resized $name from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "eco: $moved frozen cells moved, $resized resized, [dict size $touched] nets routed again"
set rerouted [open $eco_build/rerouted_nets.txt w]
puts $rerouted [join [dict keys $touched] "\n"]
close $rerouted

# The sign-off's frozen check takes these changes: the start cells that the edits removed (the
# changed cones' old gates and their antenna diodes), the registers whose input cones changed or
# which are new, and the registers whose scan input now comes from a new register.
set except {}
dict for {name -} $start {
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex [dict get $start $name] 1]]} {
        lappend except "'[string map {\\ {}} $name]'"
    }
}
set removed_count [llength $except]
foreach name $changed_registers {
    lappend except "'[string map {\\ {}} [regsub {\$.*} $name {}]]'"
}
set except_file [open $eco_build/frozen_except.toml w]
puts $except_file "\[frozen\]"
puts $except_file "except = \[[join [lsort -unique $except] {, }]\]"
close $except_file
puts "eco: $removed_count start cells removed, [llength $changed_registers] registers changed or added"

write_db $eco_build/eco.odb
write_def $eco_build/eco.def

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults -for_timing
report_changed_slack "eco layout"
report_checks -path_delay max -corner slow -through [get_nets u_spi_regs.lost*] -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
