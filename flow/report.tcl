source [file join [file dirname [info script]] load.tcl]
set stage $::env(REPORT_STAGE)
load_stage $results/$stage.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results/$stage.rpt.partial w]
proc line {key value} {
  puts $::report [format "%-28s %s" $key $value]
  puts "report: [format "%-28s %s" $key $value]"
}

# outline and area
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set flops 0
set scan_flops 0
set spare_area 0.0
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match SDF* [$master getName]]} {
      incr spare_flops
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
line die_um "[format %.3f $die_width] x [format %.3f $die_height]"
line aspect [format %.3f [expr {$die_width / $die_height}]]
line core_area_um2 [format %.1f $core_area]
line cell_area_um2 [format %.1f $cell_area]
line tap_area_um2 [format %.1f $tap_area]
line macro_area_um2 [format %.1f $macro_area]
line spare_area_um2 [format %.1f $spare_area]
line utilization_pct [format %.2f [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]]
line cells $cells
line spare_cells $spare_cells
# spares count in the share, as in the SLVT check
line slvt_share_pct [format %.2f [expr {$cells + $spare_cells ? 100.0 * $slvt_cells / ($cells + $spare_cells) : 0.0}]]
line flops $flops
line scan_flops $scan_flops
line spare_flops $spare_flops

# setup at the slow corner, worst slack per clock
estimate_parasitics -placement
foreach clk [all_clocks] {
  set name [get_name $clk]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $paths] == 0} {
    line wns_${name}_ns none
  } else {
    line wns_${name}_ns [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}
line tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# congestion by a trial global route
global_route -allow_congestion -congestion_report_file $results/$stage.congestion.rpt -verbose

# gaps that stop the flow
check_setup -verbose -unconstrained_endpoints > $results/$stage.setup.rpt
set setup [open $results/$stage.setup.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $setup] -> unconstrained
close $setup
line unconstrained_endpoints $unconstrained
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
line unconnected_supply_pins $floating
close $report
if {$unconstrained > 0 || $floating > 0} {
  error "$unconstrained unconstrained endpoints and $floating unconnected supply pins, listed in $results/$stage.setup.rpt"
}
file rename -force $results/$stage.rpt.partial $results/$stage.rpt
