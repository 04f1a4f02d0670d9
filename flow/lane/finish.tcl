source [file dirname [info script]]/common.tcl

load_stage route

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $build/final_power.v

# routed timing from extraction, for the run record
set clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage_timing $build/final_timing.rpt
report_clock_skew > $build/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt

# hold cells in front of the macro inputs, walked back through buffers to the flops
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] { if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] } }
            if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} break
            if {[string match hold* [$driver getName]]} { dict set hold_cells [$driver getName] [$driver getMaster] }
            set net [[$driver findITerm A] getNet]
        }
    }
}
set out [open $build/final_macro_hold.rpt w]
set area 0.0
set kinds {}
dict for {name master} $hold_cells {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict incr kinds [$master getName]
}
puts $out [format "hold cells in front of the macro inputs: %d, %.1f um2" [dict size $hold_cells] $area]
dict for {kind count} $kinds { puts $out "  $kind $count" }
close $out
