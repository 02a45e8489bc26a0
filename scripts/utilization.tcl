set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set aspect_tolerance 0.01

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "FAIL: no core area in $::env(CHECK_DEF)"
  exit 1
}

# fillers and decaps are left out, since they only take what placement left free
# spares are counted apart, and in the utilization that the limit judges, since they hold their sites
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [regexp $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
set without_spares [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]

# the outline is held to 1 point of the target at the floorplan. Hold buffers come later and
# may take up to 8% of the standard-cell area, so the routed layout is allowed that much more
set below 1.0
set above [expr {1.0 + 0.08 * 100.0 * $cell_area / $core_area}]
puts [format "utilization: cells %.1f, spares %.1f, taps %.1f, macros %.1f um2 in a core of %.1f um2" \
  $cell_area $spare_area $tap_area $macro_area $core_area]
puts [format "utilization: %d spare cells, %.1f um2, %.2f%% of the core" $spare_count $spare_area \
  [expr {100.0 * $spare_area / $core_area}]]
puts [format "utilization: %.2f%% with the spares, %.2f%% without, target %.0f%% (%.1f to %.1f%% accepted)" \
  $utilization $without_spares $target [expr {$target - $below}] [expr {$target + $above}]]
if {$utilization < $target - $below || $utilization > $target + $above} {
  fail [format "utilization %.2f%% is outside %.1f to %.1f%%" $utilization [expr {$target - $below}] [expr {$target + $above}]]
}

set aspect [expr {$die_width / $die_height}]
puts [format "outline: die %.3f x %.3f um, aspect %.4f, target %.2f" $die_width $die_height $aspect $aspect_ratio]
if {abs($aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
  fail "die aspect [format %.4f $aspect] is not within 1% of $aspect_ratio"
}

if {$failures > 0} {
  exit 1
}
