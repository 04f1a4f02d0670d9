set check_name "bist delay file"
source [file join [file dirname [info script]] levels.tcl]

set corner [setting CHECK_CORNER {slow fast}]
set sdf [expr {[info exists ::env(SDF_FILE)] ? $::env(SDF_FILE) : ""}]
if {$sdf eq ""} { give_up "SDF_FILE is not set" }

read_design flat $corner
set missing [check_annotation]
if {$missing > 0} { give_up "$missing drivers have no parasitics" }

write_sdf -divider / -digits 4 -compute_unused_arcs $sdf
if {![file size $sdf]} { give_up "$sdf is empty" }
puts "delays of the routed netlists, $corner corner, written to $sdf"
