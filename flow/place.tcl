source [file join [file dirname [info script]] load.tcl]
load_stage $results/4_2_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use

# global placement and the spare islands are stages of their own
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

# the scan_en tree is kept as built here
# Setup repair after the clock tree takes out buffers on nets that case analysis holds constant,
# and left scan_en nets of up to 68 loads against the limit of 32.
set scan_en_buffers {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend scan_en_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
# Their drive is raised to x4 at least, since the placed estimate missed a long leaf net's routed
# slew by a fifth, and later repair cannot mend a cell that it must not touch.
set upsized 0
foreach inst $scan_en_buffers {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|BUF)x([123])_(ASAP7_75t_\w+)$} $master -> kind drive flavor]} {
    $inst swapMaster [$db findMaster ${kind}x4_$flavor]
    incr upsized
  }
  $inst setDoNotTouch 1
}
puts "place: [llength $scan_en_buffers] scan_en buffers kept from later repair, $upsized raised to x4"
detailed_placement
improve_placement
check_placement -verbose
global_connect

save_stage 4_place

# netlist with scan for the equivalence check
write_verilog $results/4_place.v
