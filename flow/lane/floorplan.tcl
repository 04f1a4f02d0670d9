source [file dirname [info script]]/common.tcl

read_physical
read_timing
read_verilog $build/synth.v
link_design tracker_lane
read_sdc $sdc_file

# sizes
set utilization 0.53
set hold_share 0.05
set halo 30.0
set rot_room 40.0
set vertical_pitch 0.48
set site_width 0.48
set row_height 3.78

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::units} }

# flops and their scan versions
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# area of the logic once scanned
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
# hold cells come on top of the scanned netlist
set free_area [expr {($cell_area + $scan_growth) * (1.0 + $hold_share) / $utilization}]

# macros by wrapper name
proc find_macro {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} { return $inst }
    }
    error "no macro under $wrapper"
}
foreach wrapper {u_state0 u_state1 u_cov0 u_cov1 u_rot} { set macro($wrapper) [find_macro $wrapper] }
set bank_width [microns [[$macro(u_state0) getMaster] getWidth]]
set bank_height [microns [[$macro(u_state0) getMaster] getHeight]]
set rot_width [microns [[$macro(u_rot) getMaster] getWidth]]
set rot_height [microns [[$macro(u_rot) getMaster] getHeight]]

# Banks sit flush with the die edges, so the halos of a bank row cover its whole
# width and only the rotation macro takes area out of the channel. The width is rounded down
# to the site grid, so the gap between the banks of a row is a little under two halos.
set die_width [expr {floor((2 * $bank_width + 2 * $halo) / $site_width) * $site_width}]
set bank_band [expr {$bank_height + $halo}]
set rot_blocked [expr {($rot_width + 2 * $halo) * ($rot_height + 2 * $halo)}]
set channel [expr {($free_area + $rot_blocked) / $die_width}]
set least_channel [expr {$rot_height + 2 * $halo + 2 * $rot_room}]
if {$channel < $least_channel} { set channel $least_channel }
set sized_height [expr {ceil((2 * $bank_band + $channel) / $row_height) * $row_height}]
puts [format "lane: cells %.0f um2, scan %.0f um2, free area %.0f um2, sized die %.2f x %.2f um" \
    $cell_area $scan_growth $free_area $die_width $sized_height]

# The rule above fixed the outline at RTL freeze, at 288 rows. The clock gates of release 1.2 took
# the load-enable multiplexers out of the netlist, so the rule now gives a shorter lane. The outline
# stays as it was frozen, since the top's floorplan and pad ring are built around it.
set frozen_rows 288
set die_height [expr {$frozen_rows * $row_height}]
puts [format "lane: die %.2f x %.2f um, channel %.1f um" $die_width $die_height [expr {$die_height - 2 * $bank_band}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# pins: inputs and the sample-buffer returns west, other outputs east
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" || [string match smp_* $name]} {
        lappend west_pins $name
    } else {
        lappend east_pins $name
    }
}
# The west pins run past the rotation macro to the channel on Metal2 and Metal4,
# so it stands off the edge by their tracks.
set rot_x [expr {$halo + ceil([llength $west_pins] * $vertical_pitch / 2.0)}]

# macros
set north_y [expr {$die_height - $bank_height}]
set east_x [expr {$die_width - $bank_width}]
place_macro -macro_name [$macro(u_state0) getName] -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name [$macro(u_state1) getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [$macro(u_cov0) getName] -location {0 0} -orientation MX -exact
place_macro -macro_name [$macro(u_cov1) getName] -location [list $east_x 0] -orientation MX -exact
set rot_y [expr {round(($die_height - $rot_height) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [$macro(u_rot) getName] -location [list $rot_x $rot_y] -orientation R0 -exact
foreach wrapper [array names macro] {
    set inst $macro($wrapper)
    $inst setPlacementStatus FIRM
    set grow [expr {round($halo * $units)}]
    odb::dbBox_create $inst $grow $grow $grow $grow
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins along the channel
set channel_low [expr {$bank_band + 5}]
set channel_high [expr {$die_height - $bank_band - 5}]

set_io_pin_constraint -pin_names $west_pins -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names $east_pins -region right:$channel_low-$channel_high
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# IHP cells carry their own well ties, so no tap or end cells are placed.

# Scan flops replace the plain ones now, because the swap crashed once the power grid
# existed. The chains are stitched after global placement, so SCD is left open here.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set twin [$db findMaster [dict get $scan_twin $master]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "lane: $swapped flops swapped for scan flops"

# the datapath gate is instantiated and must stay as drawn
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

save_stage floorplan
