set check_name "flat timing"
source [file join [file dirname [info script]] levels.tcl]

set corner [setting CHECK_CORNER {slow fast}]
set mode [setting CHECK_MODE {func bist shift}]
puts "flat timing: mode $mode, corner $corner"

read_design flat $corner
read_constraints flat $mode
set missing [check_annotation]

# pins of the lane boundary
set boundary {}
foreach lane $lanes {
    set pins [get_pins $lane/*]
    if {![llength $pins]} { give_up "no pins on $lane" }
    lappend boundary {*}$pins
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set crossing {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary]
    if {![llength $paths]} { give_up "no $delay path crosses the lane boundary" }
    lappend crossing [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
lassign $crossing crossing_setup crossing_hold
puts [format "%-6s %-5s  setup WNS %8.3f ns  hold WNS %8.3f ns" $mode $corner $setup $hold]
puts [format "%-6s %-5s  across the lane boundary: setup %8.3f ns  hold %8.3f ns" $mode $corner \
    $crossing_setup $crossing_hold]

# worst paths across the boundary
foreach delay {max min} {
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end \
        -digits 3
    report_checks -path_delay $delay -through $boundary -fields {slew cap fanout} -digits 3
}

# worst paths anywhere
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

set failures {}
if {$missing > 0} { lappend failures "$missing drivers have no parasitics" }
# release 1.2 keeps the top's setup margin of 0.15 ns across both levels as well
set setup_goal 0.15
if {$setup < $setup_goal} { lappend failures [format "setup WNS %.3f ns, below %.2f ns" $setup $setup_goal] }
if {$hold < 0} { lappend failures [format "hold WNS %.3f ns" $hold] }
foreach failure $failures { puts "FAIL: $mode $corner: $failure" }
if {[llength $failures]} {
    puts "flat timing check failed"
    exit 1
}
puts "flat timing check passed"
