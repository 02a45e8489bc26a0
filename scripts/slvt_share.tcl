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

set max_share 28.0

# fillers, decaps, taps and macros carry no function and are not counted
set counted 0
set slvt 0
set skipped 0
set spares 0
set spare_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr skipped
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    puts "FAIL: cell master $name has no threshold suffix"
    exit 1
  }
  incr counted
  if {$vt eq "SL"} {
    incr slvt
  }
  # spares are cells of the layout and count in the share
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spares
    if {$vt eq "SL"} {
      incr spare_slvt
    }
  }
}
if {$counted == 0} {
  puts "FAIL: no standard cells in $::env(CHECK_DEF)"
  exit 1
}

set share [expr {100.0 * $slvt / $counted}]
puts [format "slvt: %d of %d cells (%.2f%%), limit %.1f%%, %d physical cells and macros not counted" \
  $slvt $counted $share $max_share $skipped]
set design_cells [expr {$counted - $spares}]
puts [format "slvt: %d spare cells counted, %d of them SLVT, and %d of %d cells (%.2f%%) without them" \
  $spares $spare_slvt [expr {$slvt - $spare_slvt}] $design_cells \
  [expr {$design_cells ? 100.0 * ($slvt - $spare_slvt) / $design_cells : 0.0}]]
if {$share > $max_share} {
  puts "FAIL: SLVT share [format %.2f $share]% is over $max_share%"
  exit 1
}
