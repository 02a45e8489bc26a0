source [file join [file dirname [info script]] load.tcl]
set out $::env(HANDOFF_DIR)

load_stage $results/6_final.odb 0
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v
