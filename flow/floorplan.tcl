source [file join [file dirname [info script]] load.tcl]

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![regexp {^([A-Z0-9a-z]+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
    continue
  }
  if {![dict exists $scan_twin $base]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  incr flop_count
  lassign [dict get $scan_twin $base] twin polarity
  set growth [expr {[master_area [$db findMaster ${twin}_ASAP7_75t_$vt]] - [master_area $master]}]
  if {$polarity eq "invert"} {
    set growth [expr {$growth + [master_area [$db findMaster INVx1_ASAP7_75t_$vt]]}]
  }
  set scan_growth [expr {$scan_growth + $growth}]
}

# outline at the target utilization and aspect ratio
set tap_master_area [master_area [$db findMaster $tap_master]]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set needed [expr {($cell_area + $scan_growth + $tap_area + $macro_area) / $target_utilization}]
  set b [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
  set c [expr {4.0 * $core_margin * $core_margin - $needed}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {round(($die_height - 2.0 * $core_margin) / 0.54) * 0.54}]
  set core_width [expr {round(($aspect_ratio * ($core_height + 2.0 * $core_margin) - 2.0 * $core_margin) / 0.054) * 0.054}]
  set rows [expr {round($core_height / 0.27)}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 3}]
  set tap_area [expr {$rows * $taps_per_row * $tap_master_area}]
}
puts "floorplan: derived core [format %.3f $core_width] x [format %.3f $core_height] um"

# the outline fixed at RTL freeze stands unless it no longer holds the cells at the target
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  set frozen_utilization [expr {$needed * $target_utilization / ($core_width * $core_height)}]
  puts "floorplan: frozen core [format %.3f $core_width] x [format %.3f $core_height] um, [format %.2f [expr {$frozen_utilization * 100}]]% of it needed"
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

puts "floorplan: standard cells            [format %9.1f $cell_area] um2"
puts "floorplan: scan swap of $flop_count flops   [format %9.1f $scan_growth] um2"
puts "floorplan: taps (estimate)           [format %9.1f $tap_area] um2"
puts "floorplan: macros                    [format %9.1f $macro_area] um2"
puts "floorplan: core at [format %.0f [expr {$target_utilization * 100}]]%              [format %9.1f $needed] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
place_pin_strips

source [file join [file dirname [info script]] pins.tcl]

# utilization as built
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts "floorplan: utilization after taps [format %.2f [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]% with the scan swap,\
  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% before it"

save_stage 1_floorplan
