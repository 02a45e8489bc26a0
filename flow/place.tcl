source [file join [file dirname [info script]] load.tcl]
load_stage $results/3_scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use

global_placement -timing_driven -density $place_density -random_seed $random_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# a buffer at every switching port, so that the outside sees one known cell
buffer_ports -inputs -outputs

# scan_en is a constant in both modes and repair leaves constant nets alone, so its
# case analysis is lifted for the repair to give it a buffer tree
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement -verbose
global_connect

save_stage 4_place

# netlist with scan for the equivalence check
write_verilog $results/4_place.v
