set stage_input finish
source [file join [file dirname [info script]] .. top setup.tcl]
set metal_build $::env(METAL_BUILD)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set block [ord::get_db_block]

# The database keeps the netlist's escaped brackets in names, so they are compared without.
proc find_net {name} {
    foreach net [$::block getNets] {
        if {[string map {\\ {}} [$net getName]] eq $name} { return $net }
    }
    error "no net $name"
}

# metal revision bit 0: its loads move from the tielo's net to the tiehi's beside it
set low [find_net {u_spi_regs.u_metal_revision.low[0]}]
set high [find_net {u_spi_regs.u_metal_revision.high[0]}]
set loads {}
foreach iterm [$low getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] == 0} { error "metal revision bit 0 has no load on [$low getName]" }
if {[llength [$high getITerms]] != 1} { error "metal revision bit 0 already has loads on [$high getName]" }

global_route -start_incremental
$low setDoNotTouch 0
$high setDoNotTouch 0
foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $high
    $inst setDoNotTouch $kept
}
$low setDoNotTouch 1
$high setDoNotTouch 1
foreach net [list $low $high] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "metal: [llength $loads] loads moved from [$low getName] to [$high getName]"

detailed_route -output_drc $metal_build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $metal_build/antenna.rpt
drt::check_drc -output_file $metal_build/final_drc.rpt

set build $metal_build
write_db $build/finish.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} \
    $build/final_power.v

# extracted timing
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $build/final.spef
read_corner_parasitics $build/final.spef
foreach {corner delay} {slow max fast min} {
    puts [format "extracted, %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $delay \
        [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
}
