# find the macros
set state_macros {}
set fifo_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_patterns $master]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64" && [regexp [dict get $macro_patterns $master] $name -> lane half]} {
    dict set state_macros $lane $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp [dict get $macro_patterns $master] $name -> half]} {
    dict set fifo_macros $half $inst
  } else {
    error "macro $name ($master) matches no place in the floorplan"
  }
}
if {[dict size $state_macros] != 4 || [dict size $fifo_macros] != 2} {
  error "expected 4 lanes of state macros and 2 FIFO macros"
}

proc snap_x {x} {
  expr {$::core_llx + floor(($x - $::core_llx) / 0.054 + 1e-6) * 0.054}
}
proc snap_x_up {x} {
  expr {$::core_llx + ceil(($x - $::core_llx) / 0.054 - 1e-6) * 0.054}
}
proc snap_y {y} {
  expr {floor($y / $::grid_step + 1e-6) * $::grid_step}
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro: [$inst getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
}

# state row
# the fakeregfile pins lie on the left edge, so the left macro of each pair is mirrored
# (MY) and both face the channel. lanes sit back to back, one per quarter of the core.
# neighbouring lanes keep a gap between their macros, since the macros' M1 to M3
# obstructions reach their edges and break the spacing rule when snapped 10 nm apart.
set lane_pitch [expr {$core_width / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set left [dict get $state_macros $lane lo]
  set right [dict get $state_macros $lane hi]
  lassign [macro_size $left] width height
  set lane_llx [expr {$core_llx + $lane * $lane_pitch}]
  set lane_urx [expr {$core_llx + ($lane + 1) * $lane_pitch}]
  if {$lane > 0} {
    set lane_llx [expr {$lane_llx + $lane_gap / 2.0}]
  }
  if {$lane < 3} {
    set lane_urx [expr {$lane_urx - $lane_gap / 2.0}]
  }
  set left_x [snap_x_up $lane_llx]
  set right_x [snap_x [expr {$lane_urx - $width}]]
  set channel [expr {$right_x - $left_x - $width}]
  if {$channel < $min_channel} {
    error "lane $lane channel [format %.2f $channel] um is under $min_channel um"
  }
  put_macro $left $left_x $state_row_y MY
  put_macro $right $right_x $state_row_y R0
  dict set lane_channels $lane [list [expr {$left_x + $width}] $right_x]
  set state_height $height
}

# output FIFO in the upper-right corner
set left [dict get $fifo_macros lo]
set right [dict get $fifo_macros hi]
lassign [macro_size $right] width height
set right_x [snap_x [expr {$core_urx - $width}]]
set left_x [snap_x [expr {$right_x - $fifo_channel - $width}]]
set fifo_y [snap_y [expr {$core_ury - $height}]]
put_macro $left $left_x $fifo_y MY
put_macro $right $right_x $fifo_y R0
set fifo_channel_span [list [expr {$left_x + $width}] $right_x]

# pin-edge blockages
# each macro brings about 200 signal pins to one edge, so a strip in front of it is held
# to half density for the router. the strips start half a micron past the halo to clear
# the endcaps, and are laid after the taps, around their columns, because a blockage must
# not cover a fixed cell.
set pin_strip 3.0
set pin_strip_density 50
set pin_strip_regions {}
proc pin_strips {x0 x1 y0 y1} {
  set inner [expr {$::macro_halo + 0.5}]
  set outer [expr {$inner + $::pin_strip}]
  lappend ::pin_strip_regions [list [expr {$x0 + $inner}] $y0 [expr {$x0 + $outer}] $y1]
  lappend ::pin_strip_regions [list [expr {$x1 - $outer}] $y0 [expr {$x1 - $inner}] $y1]
}
dict for {lane span} $lane_channels {
  lassign $span x0 x1
  pin_strips $x0 $x1 $state_row_y [expr {$state_row_y + $state_height}]
}
lassign $fifo_channel_span x0 x1
pin_strips $x0 $x1 $fifo_y [expr {$fifo_y + $height}]

proc place_pin_strips {} {
  foreach region $::pin_strip_regions {
    lassign $region x0 y0 x1 y1
    set pieces [list [list $x0 $x1]]
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
      }
      set box [$inst getBBox]
      set tap_x0 [expr {double([$box xMin]) / $::dbu}]
      set tap_x1 [expr {double([$box xMax]) / $::dbu}]
      set tap_y0 [expr {double([$box yMin]) / $::dbu}]
      set tap_y1 [expr {double([$box yMax]) / $::dbu}]
      if {$tap_y1 <= $y0 || $tap_y0 >= $y1} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        if {$tap_x1 <= $a || $tap_x0 >= $b} {
          lappend cut $piece
          continue
        }
        if {$tap_x0 > $a} {
          lappend cut [list $a $tap_x0]
        }
        if {$tap_x1 < $b} {
          lappend cut [list $tap_x1 $b]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece a b
      if {$b - $a > 0.5} {
        create_blockage -region [list $a $y0 $b $y1] -max_density $::pin_strip_density
      }
    }
  }
}
