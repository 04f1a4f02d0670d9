source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design calendula
read_sdc $sdc_file

# metal revision ties
# Repair would merge the tie cells of the metal revision and drop the open one of each pair, so
# both cells of every pair and their nets are held from here on.
set revision_cells [get_cells -quiet u_spi_regs.u_metal_revision.g_bit*]
set revision_nets [get_nets -quiet {u_spi_regs.u_metal_revision.high* u_spi_regs.u_metal_revision.low*}]
if {[llength $revision_cells] != 8 || [llength $revision_nets] != 8} {
    error "metal revision: [llength $revision_cells] tie cells and [llength $revision_nets] nets, 8 of each expected"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

# lane outline
set lane_master [[ord::get_db] findMaster tracker_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# A signal pad is found through its port, a supply pad by its cell and side.
proc pad_instance {item} {
    set block [ord::get_db_block]
    if {[llength $item] == 1} {
        set port [$block findBTerm $item]
        if {$port eq "NULL"} { error "no port $item" }
        foreach iterm [[$port getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} { return [[$iterm getInst] getName] }
        }
        error "no pad on port $item"
    }
    lassign $item kind side index
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind" && [string match "*$side*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {$index >= [llength $found]} { error "no supply pad $item" }
    return [lindex $found $index]
}

# north from west to east, the other sides from south to north
set north_pads {clk_in rst_n test_mode scan_en sample_tick spi_sck spi_cs_n spi_mosi spi_miso irq bist_fail
    {Vdd north 0} {Vss north 0} {IOVdd north 0} {IOVss north 0}}
set west_pads {{IOVss west 0} {IOVdd west 0} {Vss west 0} {Vdd west 0} adc_fsync adc_sclk
    adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0]}
set east_pads {{Vss east 0} {Vdd east 0} {IOVss east 1} {IOVdd east 1} res_clk res_sof res_valid}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend east_pads res_data\[$bit\]
}
lappend east_pads {IOVss east 0} {IOVdd east 0}
set south_pads {{Vdd south 0} {Vss south 0} {IOVdd south 0} {IOVss south 0} {Vdd south 1} {Vss south 1}}

# logic area once scanned, by column: the result port in the east, all other logic in the west
source [file join [file dirname [info script]] scan_swap.tcl]
set west_area 0.0
set east_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match u_result_port* [$inst getName]]} {
        set east_area [expr {$east_area + $area}]
    } else {
        set west_area [expr {$west_area + $area}]
    }
}

# core
# The core is 53% utilized in the area that the lanes and their halos leave free, with 5% of the logic
# added for hold cells. Its height is set in whole rows by the stacked lanes, the channel between them
# and the margin above u_lane0, so the area sets its width. The rows of the columns beside the lanes,
# outside the lanes' halos, share that width in proportion to the routed logic that each column holds.
set utilization 0.53
set hold_share 0.05
set lane_halo 10.0
set row_height 3.78
set lane_rows [expr {round($lane_height / $row_height)}]
set channel_rows [expr {int(ceil(40.0 / $row_height))}]
# Ten rows are the most that keep the die at its locked size.
set margin_rows 10
set core_rows [expr {2 * $lane_rows + $channel_rows + $margin_rows}]
set core_height [expr {$core_rows * $row_height}]
set lanes_area [expr {2 * ($lane_width + 2 * $lane_halo) * ($lane_height + 2 * $lane_halo)}]
set logic_area [expr {($west_area + $east_area) * (1 + $hold_share) / $utilization}]
set columns [expr {($lanes_area + $logic_area) / $core_height - $lane_width}]
set rows_width [expr {$columns - 2 * $lane_halo}]
# The result port grows far more than the rest in hold, repair and pad-drive cells: its cell area rose
# by 57% from synthesis to the routed layout, the west column's by 15% (routed top of the first run
# on this core). The rows are shared by the routed areas that these growths give.
set west_growth 1.15
set east_growth 1.57
set west_weight [expr {$west_area * $west_growth}]
set east_weight [expr {$east_area * $east_growth}]
set west_column [expr {round(($lane_halo + $rows_width * $west_weight / ($west_weight + $east_weight)) / 0.48) * 0.48}]
set east_column [expr {ceil(($columns - $west_column) / 0.48) * 0.48}]
puts [format "logic %.0f um2 west, %.0f um2 east once scanned, core %.0f um2 needed, columns %.2f and %.2f um" \
    $west_area $east_area [expr {$lanes_area + $logic_area}] $west_column $east_column]

# The outline stays as release 1.2's netlist sized it. A later netlist prints above the columns that
# it would need, and the spares of release 1.3 take part of the room that they leave.
set west_column 136.32
set east_column 60.48
set core_width [expr {$west_column + $lane_width + $east_column}]

# die
# The ring depth counts seal ring, bond pad, pad cell and the gap for the core ring and the pad wires.
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set pad_gap 85.0
set ring_depth [expr {$seal_ring + $bond_pad + $pad_depth + $pad_gap}]
set side_length 0.0
foreach side [list $north_pads $west_pads $east_pads $south_pads] {
    set pads_width 0.0
    foreach item $side {
        set master [[[ord::get_db_block] findInst [pad_instance $item]] getMaster]
        set pads_width [expr {$pads_width + [ord::dbu_to_microns [$master getWidth]]}]
    }
    set side_length [tcl::mathfunc::max $side_length $pads_width]
}
set pad_limit [expr {$side_length + 2 * ($pad_depth + $seal_ring + $bond_pad)}]
set core_limit [expr {[tcl::mathfunc::max $core_width $core_height] + 2 * $ring_depth}]
set die_size [expr {ceil([tcl::mathfunc::max $pad_limit $core_limit] / 10.0) * 10.0}]
set core_x [expr {floor(($die_size - $core_width) / 2 / 0.48) * 0.48}]
set core_y [expr {ceil(($die_size - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "lane %.2f x %.2f um, core %.2f x %.2f um (%d rows), die %.0f um (pads need %.0f, core %.2f)" \
    $lane_width $lane_height $core_width $core_height $core_rows $die_size $pad_limit $core_limit]

make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern {.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {.*} -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$seal_ring + $bond_pad}]

foreach {row items} [list IO_NORTH $north_pads IO_WEST $west_pads IO_EAST $east_pads IO_SOUTH $south_pads] {
    place_pads -row $row [lmap item $items { pad_instance $item }]
}
place_corners sg13g2_Corner

# Fillers also go between abutting supply pads, which break the kit's rules otherwise.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bond_pad}]]
place_io_terminals -allow_non_top_layer */pad
remove_io_rows

# lanes
set site_width 0.48
set block [ord::get_db_block]
set core [$block getCoreArea]
set origin_x [ord::dbu_to_microns [$core xMin]]
set origin_y [ord::dbu_to_microns [$core yMin]]
set lane_x [expr {$origin_x + round($west_column / $site_width) * $site_width}]
set lane1_y $origin_y
set lane0_y [expr {$origin_y + ($lane_rows + $channel_rows) * $row_height}]
place_macro -macro_name u_lane1 -location [list $lane_x $lane1_y] -orientation R0 -exact
place_macro -macro_name u_lane0 -location [list $lane_x $lane0_y] -orientation R0 -exact
foreach name {u_lane0 u_lane1} {
    [$block findInst $name] setPlacementStatus FIRM
}

# Rows stop short of the lanes, so that cells leave their pins free.
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo

# Cells in the channel and in the margin above u_lane0 are held to half density, to leave room for
# the wires between the columns.
set margin_bottom [expr {$lane0_y + $lane_height}]
foreach {y0 y1} [list [expr {$lane1_y + $lane_height}] $lane0_y $margin_bottom [expr {$origin_y + $core_height}]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $lane_x] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu [expr {$lane_x + $lane_width}]] [ord::microns_to_dbu $y1]]
    $blockage setMaxDensity 50
}

# clock root
# The root buffer is fixed in the west column under clk_in and holds the clock there through
# placement. The tree stage replaces it with a root of its own at the head of the channel west of
# the lanes, near the pad as well, and not in the middle of the die.
set clock_pad [$block findInst [pad_instance clk_in]]
set clock_net [[$clock_pad findITerm p2c] getNet]
set pad_x [expr {max([ord::dbu_to_microns [[$clock_pad getBBox] xMin]], $origin_x + 10.0)}]
set root_site {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box xMin]] > $pad_x || [ord::dbu_to_microns [$box xMax]] < $pad_x + 20.0} continue
    if {$root_site eq "" || [$box yMin] > [lindex $root_site 1]} {
        set root_site [list [$box xMin] [$box yMin] [$row getOrient]]
    }
}
lassign $root_site row_x row_y row_orient
set root_x [expr {[ord::dbu_to_microns $row_x] + ceil(($pad_x - [ord::dbu_to_microns $row_x]) / $site_width) * $site_width}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$clock_net getName] -buffer_name clock_root -net_name clock_core
foreach iterm [[[$clock_pad findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
}
place_inst -name [$root getName] -location [list $root_x [ord::dbu_to_microns $row_y]] -orientation $row_orient \
    -status FIRM
$root setDoNotTouch 1

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
