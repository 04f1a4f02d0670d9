set build $::env(LANE_BUILD)
set sdc_file $::env(LANE_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# views
proc read_physical {} {
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach cell $::sram_cells { read_lef $::kit/sg13g2_sram/lef/$cell.lef }
}

proc read_timing {} {
    define_corners slow fast
    read_liberty -corner slow $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach cell $::sram_cells {
        read_liberty -corner slow $::kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
        read_liberty -corner fast $::kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
    }
}

proc load_stage {name} {
    read_timing
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# wire estimates: max RC at the slow corner, min RC at the fast one, about 11% either side of nominal
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
proc set_corner_rc {} {
    foreach {corner scale} {slow 1.11 fast 0.89} {
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance [expr {2.0e-3 * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] \
            -capacitance [expr {1.73072e-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] \
            -capacitance [expr {1.44812e-04 * $scale}]
    }
}

# routing layers; signals stay off TopMetal1 and TopMetal2, which carry supply
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
