source [file dirname [info script]]/common.tcl

load_stage pdn
read_sdc $sdc_file
set_corner_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# sizes
set density 0.65

# the placer may pick neither the gates nor the bus keeper
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

buffer_ports -inputs -outputs

global_placement -routability_driven -density $density

# read data flops
# SRAM read data must reach its first flop with no cell between. Each such flop is put just
# outside the halo facing its pin and held there as FIRM through timing-driven placement, so the
# read net stays short enough for the pin's 64 fF limit. Repairs then leave the read nets alone.
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $memories -filter "direction == output"]]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gap [expr {round(2.0 * $units)}]
set die [$block getDieArea]
set read_flops {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins halo_left halo_bottom halo_right halo_top
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [lsort -integer -index 1 [list \
            [list left [expr {$pin_x - [$box xMin]}]] [list right [expr {[$box xMax] - $pin_x}]] \
            [list bottom [expr {$pin_y - [$box yMin]}]] [list top [expr {[$box yMax] - $pin_y}]]]]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load getIoType] ne "INPUT" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            set x [expr {$pin_x - $width / 2}]
            set y [expr {$pin_y - $height / 2}]
            switch [lindex $sides 0 0] {
                left { set x [expr {[$box xMin] - $halo_left - $width - $gap}] }
                right { set x [expr {[$box xMax] + $halo_right + $gap}] }
                bottom { set y [expr {[$box yMin] - $halo_bottom - $height - $gap}] }
                top { set y [expr {[$box yMax] + $halo_top + $gap}] }
            }
            set x [expr {min(max($x, [$die xMin]), [$die xMax] - $width)}]
            set y [expr {min(max($y, [$die yMin]), [$die yMax] - $height)}]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend read_flops $flop
        }
    }
}
puts "lane: [llength $read_flops] read data flops placed beside their SRAM pins"

source [file dirname [info script]]/stitch.tcl
estimate_parasitics -placement
repair_design

# The placer's own repairs rebuffer with inverter pairs, which may not stand between the last
# flop and an SRAM input. Its changes are therefore dropped, and repair_design buffers afterwards.
global_placement -timing_driven -routability_driven -incremental -density $density -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design

# reset tree, clear of the SRAMs' 30 um halos
set reset_pin [get_ports rst_n]
set reset_keepout_cells [lmap macro $memories { get_full_name $macro }]
set reset_keepout_margin 32.0
source [file join [file dirname [info script]] .. reset_tree.tcl]

# spares
set spare_pitch 130.0
set spare_clock_net clk
set spare_extra {u_control.*}
set spare_pairs {}
set spare_list $build/spares.txt
source [file join [file dirname [info script]] .. spares.tcl]

foreach flop $read_flops { $flop setPlacementStatus PLACED }
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place

# reports
report_stage_timing $build/place_timing.rpt

# function mode, with the test controls held at 0
set lane_mode func
read_sdc $sdc_file
report_stage_timing $build/place_timing_func.rpt
