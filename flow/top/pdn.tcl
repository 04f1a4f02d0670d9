set stage_input floorplan
source [file join [file dirname [info script]] setup.tcl]

# supply nets
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# Straps of 2.2 um left 2.3% of drop on VSS inside the lanes, which draw their current through the
# vias where these straps cross the lanes' own 6 um TopMetal1 straps.
set strap_pitch 75.6
set strap_width 6.0
define_pdn_grid -name core_grid -voltage_domains CORE
# The inner ring must stay clear of u_lane1's halo at the core's south edge: at an offset of 12 um its
# south side was cut between the two south VSS pads, which left them unconnected.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 20.0 \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# lanes
# The lanes bring their own TopMetal1 straps as supply pins, so only TopMetal2 crosses them.
define_pdn_grid -macro -name lane_grid -instances {u_lane0 u_lane1} -halo 10.0 -grid_over_boundary
add_pdn_stripe -grid lane_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

pdngen

write_db $build/pdn.odb
write_def $build/pdn.def
