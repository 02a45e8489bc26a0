proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# capacity of each edge in tracks
# pins keep two tracks apart, so an edge region holds half its tracks
proc check_capacity {edge begin end names} {
  set layer [expr {$edge in {bottom top} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set pitch [expr {double([[[$::db getTech] findLayer $layer] getPitch]) / $::dbu}]
  set slots [expr {int(($end - $begin) / $pitch / 2)}]
  puts "pins: $edge [format %.1f $begin]-[format %.1f $end] um on $layer, [llength $names] pins in $slots places"
  if {[llength $names] == 0 || [llength $names] > $slots} {
    error "pins: region $edge $begin-$end cannot hold [llength $names] pins"
  }
}
proc edge_region {edge begin end names} {
  check_capacity $edge $begin $end $names
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $begin]-[format %.3f $end]
}

# core clock at the lower-left corner
set clock_x [expr {$core_llx + 0.5}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$clock_x + 1.0}] 0] -force_to_die_boundary

# bottom: event ports under their lanes, timestamp between lanes 1 and 2
set middle [expr {$core_llx + 2.0 * $lane_pitch}]
set timestamp_half 3.0
edge_region bottom [expr {$middle - $timestamp_half}] [expr {$middle + $timestamp_half}] [ports_like sm_timestamp*]
for {set lane 0} {$lane < 4} {incr lane} {
  set begin [expr {$core_llx + $lane * $lane_pitch + 0.5}]
  set end [expr {$core_llx + ($lane + 1) * $lane_pitch - 0.5}]
  if {$lane == 0} {
    set begin [expr {$clock_x + 2.0}]
  }
  if {$lane == 1} {
    set end [expr {$middle - $timestamp_half - 0.5}]
  }
  if {$lane == 2} {
    set begin [expr {$middle + $timestamp_half + 0.5}]
  }
  if {$lane == 3} {
    set end [expr {$die_width - $corner_keepout}]
  }
  edge_region bottom $begin $end [ports_like sm${lane}_*]
}

# right: stream between the state row and the FIFO
set stream_low [expr {$state_row_y + $state_height + 1.0}]
set stream_high [expr {$fifo_y - 1.0}]
edge_region right $stream_low $stream_high [ports_like {m_axis_* trace_clk trace_rst_n}]

# left: scan low, AXI4-Lite above the state row
edge_region left $corner_keepout [expr {$state_row_y + $state_height}] [ports_like {scan_*}]
edge_region left [expr {$state_row_y + $state_height + 1.0}] [expr {$die_height - $corner_keepout}] \
  [ports_like {s_axil_* cfg_clk cfg_rst_n}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $corner_keepout -min_distance 2 -min_distance_in_tracks

# every port placed
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [lsearch {PLACED FIRM LOCKED COVER} [[lindex $bpins 0] getPlacementStatus]] < 0} {
    error "pins: [$bterm getName] is not placed"
  }
}
