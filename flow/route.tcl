set corners {ss ff}
set modes {func shift}
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $results/5_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rc_rules $platform_dir/rcx_patterns.rules

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
use_extraction_rules $rc_rules

# global route
# Without -allow_congestion the router stops on overflow, so no detailed route starts on a congested design.
global_route -congestion_report_file $results/6_route.congestion.rpt -verbose
puts "route: global route without overflow"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

set antenna_count [check_antennas -report_file $results/6_route.antenna.rpt]
puts "route: antenna violations after global route $antenna_count"

# detailed route
detailed_route -output_drc $results/6_route.drc.rpt -verbose 1
close_detailed_route
puts "route: router violations [router_violations $results/6_route.drc.rpt]"

# timing on extracted parasitics
repair_on_extraction $rc_rules

# rings of wire
# the router leaves a ring of wire now and then, so its net is routed again from scratch
set rings [ring_nets]
if {[llength $rings]} {
  puts "route: routing again [llength $rings] nets with a ring of wire: $rings"
  global_route -start_incremental
  foreach name $rings {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $results/6_route.drc.rpt -verbose 1
}
write_verilog $results/6_final.v

# fill
# The pin-strip blockages served placement alone. Left in place they keep fillers out, and a
# row whose n-well is cut there leaves the cells beyond the cut with no tap.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose
extract_for_timing $rc_rules

set wiring_faults [wiring_faults]
set antenna_count [check_antennas -report_file $results/6_route.antenna.rpt]
puts "route: wiring faults $wiring_faults, antenna violations $antenna_count, router violations [router_violations $results/6_route.drc.rpt]"

foreach scene $scene_names {
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] { $path slack }]
    set worst [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]] : "none"}]
    puts "route: worst $delay slack at $scene $worst ps"
  }
}

save_stage 6_final
if {$wiring_faults > 0 || $antenna_count > 0 || [router_violations $results/6_route.drc.rpt] > 0} {
  error "route: the routed layout is not clean"
}
