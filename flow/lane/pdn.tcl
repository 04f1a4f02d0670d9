source [file dirname [info script]]/common.tcl

load_stage floorplan

# sizes
set rail_width 0.44
set top_width 6.0
set top_pitch 80.0
set top_offset 20.0
set sram_strap_width 4.0
set sram_strap_pitch 30.0
set sram_strap_offset 8.0
set sram_grid_halo 2.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails under TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supplies run upright on Metal4, so Metal5 crosses them and meets TopMetal1
define_pdn_grid -name sram -macro -cells [join $sram_cells |] -grid_over_pg_pins -voltage_domains CORE \
    -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins: the TopMetal1 straps alone, so that no rail at the die edge becomes a pin
set block [ord::get_db_block]
foreach {net use} {VDD POWER VSS GROUND} {
    set supply [$block findNet $net]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $supply $net] }
    $bterm setIoType INOUT
    $bterm setSigType $use
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

save_stage pdn
