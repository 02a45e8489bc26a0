# spare cells for a later metal-only change, placed after global placement and before the chains
#
# Islands stand on a lattice of about spare_pitch over the core outside the channels between the
# macros. A lattice square holds an island when at least spare_min_share of it is area the grid
# allows: the core less the macros, their halos and the pin strips in front of the macro pins.
# Each lane's channel between its state macros and the FIFO's channel have a lattice of their own
# at the same pitch, every square of which holds an island, since the state stage and the FIFO
# control live there. An island stands at the centre of the allowed part of its square, snapped to
# the nearest free legal sites, and is fixed (FIRM, which DEF writes as FIXED), so that detailed
# placement moves the logic around it.
source [file join [file dirname [info script]] load.tcl]
load_stage $results/4_1_global.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# areas the grid leaves out, in um: macros with their halos, and the pin-strip blockages
set excluded {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend excluded [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc allowed {x y} {
  foreach rect $::excluded {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# regions that the reach is reported by: each lane's channel between its state macros, the
# FIFO's channel, and the rest
set regions {}
foreach lane {0 1 2 3} {
  set lo [lsearch -index 0 -inline $macros "u_lane$lane.u_state.u_sram_lo.u_macro"]
  set hi [lsearch -index 0 -inline $macros "u_lane$lane.u_state.u_sram_hi.u_macro"]
  if {$lo eq "" || $hi eq ""} {
    error "spares: no state macros of lane $lane"
  }
  lappend regions lane${lane}_channel [list [lindex $lo 3] [lindex $lo 2] [lindex $hi 1] [lindex $lo 4]]
}
set lo [lsearch -index 0 -inline $macros "u_out_fifo.u_sram_lo.u_macro"]
set hi [lsearch -index 0 -inline $macros "u_out_fifo.u_sram_hi.u_macro"]
if {$lo eq "" || $hi eq ""} {
  error "spares: no FIFO macros"
}
lappend regions fifo_channel [list [lindex $lo 3] [lindex $lo 2] [lindex $hi 1] [lindex $lo 4]]
proc region_of {x y} {
  foreach {name rect} $::regions {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

# the lattices: one over the core outside the channels, whose squares hold an island when at
# least spare_min_share of them is allowed, and one in each channel, whose every square holds one
proc in_channel {x y} {
  expr {[region_of $x $y] ne "rest"}
}
proc lattice {x0 y0 x1 y1 channel min_share} {
  set columns [expr {max(1, round(($x1 - $x0) / $::spare_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $::spare_pitch))}]
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set step 0.27
  set targets {}
  set area 0.0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set sx [expr {$x0 + $column * $pitch_x}]
      set sy [expr {$y0 + $row * $pitch_y}]
      set samples 0
      set inside 0
      set sum_x 0.0
      set sum_y 0.0
      for {set y [expr {$sy + $step / 2}]} {$y < $sy + $pitch_y} {set y [expr {$y + $step}]} {
        for {set x [expr {$sx + $step / 2}]} {$x < $sx + $pitch_x} {set x [expr {$x + $step}]} {
          incr samples
          if {[allowed $x $y] && [region_of $x $y] eq $channel} {
            incr inside
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
        }
      }
      set share [expr {double($inside) / $samples}]
      set area [expr {$area + $share * $pitch_x * $pitch_y}]
      if {$inside > 0 && $share >= $min_share} {
        lappend targets [list [expr {$sum_x / $inside}] [expr {$sum_y / $inside}]]
      }
    }
  }
  puts [format "spares: %s lattice %d x %d at %.3f x %.3f um, allowed area %.0f um2, %d islands" \
    $channel $columns $rows $pitch_x $pitch_y $area [llength $targets]]
  return $targets
}
set targets [lattice $core_llx $core_lly $core_urx $core_ury rest $spare_min_share]
foreach {name rect} $regions {
  lappend targets {*}[lattice {*}$rect $name 0.0]
}

# the island's footprint: its rows of cells, bottom first
set island_sites {}
foreach cells $spare_rows {
  set sites 0
  foreach {kind master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    incr sites [expr {[$master getWidth] / 54}]
  }
  lappend island_sites $sites
}
set island_width [tcl::mathfunc::max {*}$island_sites]
set island_rows [llength $spare_rows]

# rows and fixed cells, by row, for the search of free sites
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list $y $x [$row getOrient] [$row getSiteCount] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set rows [lsort -integer -index 0 $rows]
set row_count [llength $rows]
lassign [lindex $rows 0] row0_y row0_x row0_orient site_count site_width row_height
set fixed_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set r [expr {([$box yMin] - $row0_y) / $row_height}]} {$r * $row_height + $row0_y < [$box yMax]} {incr r} {
    dict lappend fixed_by_row $r [list [$box xMin] [$box xMax]]
  }
}
proc footprint_free {r s} {
  if {$r < 0 || $r + $::island_rows > $::row_count || $s < 0 || $s + $::island_width > $::site_count} {
    return 0
  }
  set x0 [expr {$::row0_x + $s * $::site_width}]
  set x1 [expr {$x0 + $::island_width * $::site_width}]
  set y0 [expr {$::row0_y + $r * $::row_height}]
  set y1 [expr {$y0 + $::island_rows * $::row_height}]
  foreach rect $::excluded {
    lassign $rect ex0 ey0 ex1 ey1
    if {[um $x0] < $ex1 && [um $x1] > $ex0 && [um $y0] < $ey1 && [um $y1] > $ey0} {
      return 0
    }
  }
  for {set k 0} {$k < $::island_rows} {incr k} {
    if {[dict exists $::fixed_by_row [expr {$r + $k}]]} {
      foreach span [dict get $::fixed_by_row [expr {$r + $k}]] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
          return 0
        }
      }
    }
  }
  return 1
}

# candidate offsets in rows and sites, nearest first
set offsets {}
for {set dr -30} {$dr <= 30} {incr dr} {
  for {set ds -150} {$ds <= 150} {incr ds} {
    lappend offsets [list [expr {hypot($dr * $row_height, $ds * $site_width)}] $dr $ds]
  }
}
set offsets [lsort -real -index 0 $offsets]

# scan flops by clock domain, for the domain of each island's flop
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc domain_of_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    foreach {domain pattern} $::clock_domains {
      if {[regexp $pattern [$source getName]]} {
        return $domain
      }
    }
    if {![string match ICG* [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm CLK] getNet]
  }
  return ""
}
set flops {}
set domain_cache {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [regexp $spare_pattern [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $domain_cache [$net getName]]} {
    dict set domain_cache [$net getName] [domain_of_net $net]
  }
  set domain [dict get $domain_cache [$net getName]]
  if {$domain ne ""} {
    lassign [$inst getLocation] x y
    lappend flops [list [um $x] [um $y] $domain]
  }
}
# the ungated clock of each domain: the output of its root mux
set domain_clock {}
dict for {domain root} $spare_clock_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    error "spares: no root clock net of the $domain domain at $root"
  }
  dict set domain_clock $domain [[$inst findITerm Y] getNet]
}
# flops of each domain within a pitch of a point
proc domain_counts {x y} {
  set counts {}
  foreach flop $::flops {
    lassign $flop fx fy domain
    if {hypot($fx - $x, $fy - $y) < $::spare_pitch} {
      dict incr counts $domain
    }
  }
  return $counts
}

# island places
set islands {}
foreach target $targets {
  lassign $target tx ty
  set r [expr {round(($ty * $dbu - $row0_y) / $row_height - $island_rows / 2.0)}]
  set s [expr {round(($tx * $dbu - $row0_x) / $site_width - $island_width / 2.0)}]
  set found 0
  foreach offset $offsets {
    lassign $offset distance dr ds
    if {[footprint_free [expr {$r + $dr}] [expr {$s + $ds}]]} {
      set r [expr {$r + $dr}]
      set s [expr {$s + $ds}]
      set found 1
      break
    }
  }
  if {!$found} {
    error "spares: no free sites within 8 um of the lattice point [format {%.2f %.2f} $tx $ty]"
  }
  set x0 [expr {$row0_x + $s * $site_width}]
  set y0 [expr {$row0_y + $r * $row_height}]
  for {set k 0} {$k < $island_rows} {incr k} {
    dict lappend fixed_by_row [expr {$r + $k}] [list $x0 [expr {$x0 + $island_width * $site_width}]]
  }
  set cx [expr {($x0 + $island_width * $site_width / 2.0) / $dbu}]
  set cy [expr {($y0 + $island_rows * $row_height / 2.0) / $dbu}]
  lappend islands [dict create tx $tx ty $ty x0 $x0 y0 $y0 cx $cx cy $cy region [region_of $cx $cy] \
    counts [domain_counts $cx $cy]]
}

# island domains
# An island's flop takes the domain of most flops within a pitch of it. The core domain holds
# most flops nearly everywhere, so each other domain first takes the spare_domain_min islands
# that have the most of its flops around them.
set island_domain {}
foreach {domain root} $spare_clock_roots {
  if {$domain eq "core"} {
    continue
  }
  set ranked {}
  set index 0
  foreach island $islands {
    set counts [dict get $island counts]
    if {[dict exists $counts $domain] && ![dict exists $island_domain $index]} {
      lappend ranked [list $index [dict get $counts $domain]]
    }
    incr index
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$spare_domain_min - 1}]] {
    dict set island_domain [lindex $entry 0] $domain
  }
}
set index 0
foreach island $islands {
  if {![dict exists $island_domain $index]} {
    set best core
    set best_count 0
    dict for {domain count} [dict get $island counts] {
      if {$count > $best_count} {
        set best $domain
        set best_count $count
      }
    }
    dict set island_domain $index $best
  }
  incr index
}

# build the islands
set record [open $results/4_2_spares.txt w]
puts $record "# spare islands and cells as the spare stage placed them; positions in database units"
puts $record "# island index region domain target_x_um target_y_um x y"
puts $record "# cell name master x y orient island"
set island_boxes {}
set by_master {}
set by_region {}
set by_domain {}
set spare_area 0.0
set index 0
foreach island $islands {
  dict with island {}
  set name [format spare_%02d $index]
  set domain [dict get $island_domain $index]
  puts $record [format "island %d %s %s %.3f %.3f %d %d" $index $region $domain $tx $ty $x0 $y0]
  dict incr by_region $region
  dict incr by_domain $domain

  set low_net [odb::dbNet_create $block ${name}_lo]
  set cells {}
  for {set k 0} {$k < $island_rows} {incr k} {
    set row_y [expr {$y0 + $k * $row_height}]
    set orient [lindex [lsearch -index 0 -integer -inline $rows $row_y] 2]
    set x $x0
    foreach {kind master_name} [lindex $spare_rows $k] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      puts $record "cell [$inst getName] $master_name $x $row_y $orient $index"
      incr x [$master getWidth]
      dict incr by_master $master_name
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [dict get $domain_clock $domain]
      } else {
        $iterm connect $low_net
      }
    }
    # logic spares and ties are kept from every later repair; the flop is not, since a
    # dont_touch flop stops the clock tree builder
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  lappend island_boxes [list $cx $cy]
  incr index
}
close $record

# the reach from the placed standard cells, by region, as global placement left them
set reach {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp $spare_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best 1e9
  foreach center $island_boxes {
    lassign $center ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  set region [region_of $x $y]
  if {![dict exists $reach $region] || [dict get $reach $region] < $best} {
    dict set reach $region $best
  }
}
dict for {region count} [lsort -stride 2 -index 0 $by_region] {
  puts "spares: $count islands in $region"
}
dict for {domain count} $by_domain {
  puts "spares: $count spare flops in the $domain domain"
}
dict for {master count} $by_master {
  puts "spares: $count $master"
}
puts [format "spares: %d islands, %d cells, %.1f um2" $index [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $by_master]]] $spare_area]
dict for {region distance} [lsort -stride 2 -index 0 $reach] {
  puts [format "spares: largest distance from a placed cell to an island centre in %s %.1f um" $region $distance]
}

save_stage 4_2_spares
