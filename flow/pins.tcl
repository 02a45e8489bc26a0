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
  foreach name $names {
    dict set ::pin_regions $name [list $edge $begin $end]
  }
}
set pin_regions [dict create]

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

# pin shapes of release 1.1
# The regions above placed the pins of release 1.0, and the pin placer's choice inside them follows
# the netlist. The shapes are therefore taken from the table of release 1.1, so that every later
# release keeps its abstract, and each is checked against its region.
set pin_table [open [file join [file dirname [info script]] pins_release_1.1.txt]]
set table_count 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of the table is no port"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] > 0} {
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $layer $x1 $y1 $x2 $y2]} {
      error "pins: $name is placed away from its shape in the table"
    }
  } else {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
  incr table_count
}
close $pin_table

# every pin inside its region
dict for {name region} $pin_regions {
  lassign $region edge begin end
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set along [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {$along / $dbu}]
  set die [$block getDieArea]
  set on_edge [dict get [list bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
    left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]] $edge]
  if {!$on_edge || $along < $begin || $along > $end} {
    error "pins: $name lies outside its region on the $edge edge"
  }
}
puts "pins: $table_count pins from the table of release 1.1, each in its region"

# every port placed
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [lsearch {PLACED FIRM LOCKED COVER} [[lindex $bpins 0] getPlacementStatus]] < 0} {
    error "pins: [$bterm getName] is not placed"
  }
}
