source [file join [file dirname [info script]] .. lane common.tcl]

load_stage final
set_routing_layers -signal $signal_layers -clock $clock_layers
set metal_build $::env(METAL_BUILD)
set block [ord::get_db_block]

# spare cluster beside the control's registers
set control_x 0.0
set control_y 0.0
set control_count 0
foreach inst [$block getInsts] {
    if {![string match u_control.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set control_x [expr {$control_x + $x}]
    set control_y [expr {$control_y + $y}]
    incr control_count
}
if {$control_count == 0} { error "no cells of u_control" }
set control_x [expr {$control_x / $control_count}]
set control_y [expr {$control_y / $control_count}]
set spare ""
foreach inst [$block getInsts] {
    if {![string match spare_*_inv_0 [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $control_x) + abs($y - $control_y)}]
    if {$spare eq "" || $distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq ""} { error "no spare inverter" }
lassign [$spare getLocation] spare_x spare_y

# nearest control register output that is neither clock, reset nor scan, nor held from repair
set target ""
foreach inst [$block getInsts] {
    if {![string match u_control.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] > 6} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$target eq "" || $distance < $target_distance} {
        set target $net
        set target_distance $distance
    }
}
if {$target eq ""} { error "no control register output near [$spare getName]" }

# the spare's input moves from its tie to the chosen net, with its output left open
global_route -start_incremental
set input [$spare findITerm A]
set tie [$input getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $target
$tie setDoNotTouch 1
$spare setDoNotTouch 1
foreach net [list $tie $target] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts [format "metal: [$spare getName] input moved from [$tie getName] to [$target getName], %.1f um from its driver" \
    [expr {double($target_distance) / [$block getDbUnitsPerMicron]}]]

detailed_route -output_drc $metal_build/route_drc.rpt -verbose 1
check_antennas

set build $metal_build
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# routed timing from extraction, for the run record
set clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
report_stage_timing $build/final_timing.rpt
