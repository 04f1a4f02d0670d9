source [file dirname [info script]]/common.tcl

load_stage cts
set clock_tree_built 1
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]

# sizes
set layer_adjustment 0.3
set antenna_margin 10
# Extraction at the fast corner reads SRAM input hold some 0.09 ns below the global-route
# estimate, so the repair here keeps 0.15 ns in hand.
set hold_margin 0.15
set setup_margin 0.05

# The lane's abstract carries no antenna areas, so the top can't see what its wires into the
# lane's inputs may collect. A diode beside each input pin covers those nets from inside.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
    $diode setLocation [expr {max([$box xMin], 0)}] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
}
puts "lane: $diode_count diodes beside the input pins"

# The BIST address and strobes run from the BIST block along the whole SRAM strip on Metal3. The
# router checks each layer's ratio alone, while the sign-off sums them over the layers, and one such
# net into an SRAM read 201.9 against the limit of 200 with every check of the router passing. Each
# of these SRAM pins gets a diode beside it.
set sram_diode_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_BIST_(ADDR\[[0-9]+\]|MEN|WEN|REN)$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diode_count]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr sram_diode_count
    }
}
puts "lane: $sram_diode_count diodes beside the SRAMs' BIST address and strobe pins"
global_connect
detailed_placement
check_placement

# global route
set_global_routing_layer_adjustment Metal1-Metal5 $layer_adjustment
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/groute_timing.rpt

# nets into the SRAMs are kept from setup repair, as behind the clock tree
set memory_nets [memory_input_nets]
set_dont_touch $memory_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $memory_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

# IHP's decap cells break M1.b after routing, so the rows get plain fill only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antennas.rpt

save_stage route
estimate_parasitics -global_routing
report_stage_timing $build/route_timing.rpt
