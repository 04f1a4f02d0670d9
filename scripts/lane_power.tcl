proc give_up {message} {
    puts "FAIL: $message"
    puts "lane power failed"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
    set path $::env($variable)
    if {![file isfile $path]} { give_up "$variable: $path does not exist" }
    if {[file size $path] == 0} { give_up "$variable: $path is empty" }
    return $path
}

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
    return $default
}

# inputs; the cell library is the flow platform's typical one, which the sign-off power run reads too
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set libraries [setting POWER_LIBS [list \
    [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]]
foreach library $libraries {
    if {![file isfile $library]} { give_up "library $library does not exist" }
}
set database [input_file POWER_ODB]
set parasitics [input_file POWER_SPEF]
set activity [input_file POWER_ACTIVITY]
set scope [setting POWER_SCOPE lane_idle_tb/dut]
set period [setting POWER_PERIOD 8.6956]
set least_share [setting POWER_MIN_ANNOTATED 95]
set out [setting POWER_OUT .]
file mkdir $out
puts "lane power: $activity at scope $scope, clock $period ns"

# design
foreach library $libraries { read_liberty $library }
read_db $database
read_spef $parasitics

# constraints
set_cmd_units -time ns -capacitance pF
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# activity
if {[string match -nocase *.saif $activity]} {
    set status [catch { read_saif -scope $scope $activity } message]
} else {
    set status [catch { read_vcd -scope $scope $activity } message]
}
if {$status} { give_up "the activity cannot be read: $message" }

# Clock pins take their activity from the clock, whatever the file gives them, so they are
# counted apart. A file read at the wrong scope leaves only those.
array set origins {}
set pins 0
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        incr pins
        incr origins([lindex [get_property $pin activity] 2])
    }
}
if {$pins == 0} { give_up "the design has no connected pins" }
set read 0
foreach origin {vcd saif user} {
    if {[info exists origins($origin)]} { incr read $origins($origin) }
}
set clocked [expr {[info exists origins(clock)] ? $origins(clock) : 0}]
set share [expr {100.0 * ($read + $clocked) / $pins}]
puts [format "annotated: %.2f %% of %d pins (%d from the file, %d from the clock; origins %s)" \
    $share $pins $read $clocked [array get origins]]
if {$read == 0} { give_up "the activity file annotates no pin at scope $scope" }
if {$share < $least_share} {
    give_up [format "only %.2f %% of the pins are annotated, at least %s %% needed" $share $least_share]
}

# power
report_power -digits 4 > $out/report.txt
report_power -digits 4

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
set count 0
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    set power [sta::instance_power $instance [sta::cmd_scene]]
    if {[llength $power] != 4} { give_up "no power for [get_full_name $instance]" }
    set name [string map {\\ {}} [get_full_name $instance]]
    set values [lmap value $power { format %.9e $value }]
    puts $table [join [list $name [get_property $instance ref_name] {*}$values] \t]
    set sum [expr {$sum + [lindex $power 3]}]
    incr count
}
close $table
puts [format "instances: %d, total %.4f mW, table %s" $count [expr {1e3 * $sum}] $out/instances.tsv]
puts "lane power done"
