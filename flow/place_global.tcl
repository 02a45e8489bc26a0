source [file join [file dirname [info script]] load.tcl]
load_stage $results/3_scan.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use

global_placement -timing_driven -density $place_density -random_seed $random_seed

save_stage 4_1_global
