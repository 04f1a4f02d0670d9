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

# The kit's SRAM Liberty has no arc from A_BIST_CLK to A_DOUT, so the simulation model would keep its
# 1 ns default for BIST reads. Each macro takes A_BIST_CLK from its A_CLK net, so the A_CLK arcs are
# copied to A_BIST_CLK.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
    set name [get_full_name $macro]
    set clock [get_full_name [get_nets -of_objects [get_pins $name/A_CLK]]]
    set bist_clock [get_full_name [get_nets -of_objects [get_pins $name/A_BIST_CLK]]]
    if {$clock ne $bist_clock} { give_up "$name takes A_CLK from $clock and A_BIST_CLK from $bist_clock" }
}
set handle [open $sdf]
set text [read $handle]
close $handle
set copies [regsub -all -line {^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$} $text "&\n\\1(IOPATH A_BIST_CLK \\2 \\3" text]
set wanted 0
foreach macro $macros {
    incr wanted [expr {[get_property $macro ref_name] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" ? 32 : 64}]
}
if {[llength $macros] != 10 || $copies != $wanted} {
    give_up "[llength $macros] macros, $copies read arcs copied of $wanted"
}
set handle [open $sdf w]
puts -nonewline $handle $text
close $handle

puts "delays of the routed netlists, $corner corner, written to $sdf ($copies macro read arcs copied to A_BIST_CLK)"
