set corners {ss ff}
set modes {func shift}
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $results/5_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc worst_slacks {prefix} {
  foreach scene $::scene_names {
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] { $path slack }]
      set worst [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]] : "none"}]
      puts "$prefix: worst $delay slack at $scene $worst ps"
    }
  }
}

# functional setup with the new chain order, ahead of any repair
set paths [find_timing_paths -path_delay max -scenes ss_func -group_path_count 100000 -endpoint_path_count 1]
set wns 0.0
set tns 0.0
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set wns [expr {min($wns, $slack)}]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
  }
}
puts "cts: ss_func before repair, WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps over [llength $paths] endpoints"

# scan nets: every net that drives a scan input, directly or through buffers
proc scan_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [regexp $::spare_pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# setup, then hold with the delay cells alone
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin $setup_margin

# buffers that setup repair put on the scan nets
set on_scan 0
set scan_net_names [scan_nets]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] && $net ne "NULL" && [dict exists $scan_net_names [$net getName]]} {
      puts "cts: setup repair added [$inst getName] ([[$inst getMaster] getName]) on scan net [$net getName]"
      incr on_scan
      break
    }
  }
}
puts "cts: setup repair added $on_scan cells on scan nets"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold

detailed_placement
check_placement -verbose
global_connect

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "cts: hold cells $hold_count, [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of [format %.1f $cell_area] um2"

worst_slacks cts
save_stage 5_cts
