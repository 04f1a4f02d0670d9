# Times a routed level in one mode and corner as the sign-off does: extraction with the rules file,
# capacitance scaled by corner, the level's SDC in that mode, one corner a session. With two corners
# loaded, the lane's port budgets counted from another register's clock arrival. The Liberty and the via
# resistance come from the environment, so that earlier flow settings can be timed the same way.
set level $::env(CORRELATE_LEVEL)
set mode $::env(CORRELATE_MODE)
set corner $::env(CORRELATE_CORNER)
set liberty $::env(CORRELATE_LIBERTY)
set vias $::env(CORRELATE_VIAS)
set out_dir $::env(CORRELATE_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# liberty
switch $liberty {
    platform { set stdcell_dir $platform/lib }
    kit { set stdcell_dir $kit/sg13g2_stdcell/lib }
    default { error "unknown Liberty source $liberty" }
}
set corner_files [dict create \
    slow [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
    fast [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    dict lappend corner_files slow $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    dict lappend corner_files fast $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
if {$level eq "top"} {
    dict lappend corner_files slow $::env(LANE_LIB_SLOW)
    dict lappend corner_files fast $::env(LANE_LIB_FAST)
}
foreach file [dict get $corner_files $corner] { read_liberty $file }

# layout
read_db $::env(CORRELATE_ODB)

# via resistance
set tech [ord::get_db_tech]
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts [format "database %s resistance %.3f ohm" $layer [[$tech findLayer $layer] getResistance]]
}
if {$vias eq "lef"} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
} elseif {$vias ne "database"} {
    error "unknown via setting $vias"
}

# extraction
# Each signal port net of the top ends on a bond pad, which extraction counts as an open, and the
# sign-off times those ports by the pad pins and the board load alone, so the top leaves them out.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/extracted.spef
set source [open $out_dir/extracted.spef]
set text [read $source]
close $source
if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text -> unit_value unit]} { error "no *C_UNIT in the extraction" }
set split [string first "\n*D_NET " $text]
set header [string range $text 0 $split]
set nets {}
foreach net [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $split end]] \x01] 1 end] {
    if {$level eq "top" && [regexp {\n\*P } $net]} continue
    lappend nets "*D_NET $net"
}
set scale [dict get {slow 1.12 fast 0.88} $corner]
set file $out_dir/extracted_$corner.spef
set target [open $file w]
puts -nonewline $target [regsub {\*C_UNIT\s+\S+\s+\S+} $header "*C_UNIT [expr {$unit_value * $scale}] $unit"]
puts $target [join $nets \n]
close $target
read_spef $file

# constraints
# The lane's port budgets count from the mean clock arrival at its registers, so the SDC is read
# once the parasitics are in.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]

# slack
set report [open $out_dir/slack.tsv w]
foreach {delay name} {max setup min hold} {
    puts $report [join [list $level $mode $corner $name [format %.4f [worst_slack -$delay]]] \t]
}
if {$level eq "top" && $mode eq "func"} {
    foreach port {spi_miso irq bist_fail} {
        foreach {delay name} {max setup min hold} {
            if {$corner eq "fast" && $delay eq "max"} continue
            set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
            puts $report [join [list $level $port $corner $name [format %.4f [get_property $path slack]]] \t]
        }
    }
}
close $report

# worst paths, for tracing a difference
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew} -digits 4
