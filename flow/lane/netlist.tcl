source [file dirname [info script]]/common.tcl

load_stage $::env(NETLIST_STAGE)
write_verilog $build/$::env(NETLIST_STAGE).v
