source [file join [file dirname [info script]] settings.tcl]
set corner [string tolower $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set_thread_count $thread_count

# The kit's clock gates condition their falling clock arc on the enables and leave the rising arc
# without a condition. OpenSTA drops that arc while a condition holds, so a gate whose enable is
# held at 1 passes no rising edge. The project's constraints are read on copies without those
# conditions, as sign-off reads them, so that every register behind a gate open in shift is clocked.
proc open_gate_copy {lib folder} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![string match *clock_gating_integrated_cell* $text]} {
    return $lib
  }
  set kept {}
  set depth 0
  set gate_output_depth -1
  set timing_depth -1
  foreach line [split $text \n] {
    if {$gate_output_depth < 0 && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_output_depth $depth
    }
    if {$gate_output_depth >= 0 && $timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth [expr {$depth + 1}]
    }
    if {$timing_depth < 0 || ![regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      lappend kept $line
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth < $timing_depth} {
      set timing_depth -1
    }
    if {$gate_output_depth >= 0 && $depth < $gate_output_depth} {
      set gate_output_depth -1
    }
  }
  file mkdir $folder
  set copy [file join $folder [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
  return $copy
}

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# standard cells first, since the first library sets the units
foreach lib [corner_libs $corner] {
  if {[info exists open_gates]} {
    set lib [open_gate_copy $lib $out/work/liberty/$mode.$corner]
  }
  read_liberty $lib
}

# routed layout and parasitics
# Warnings from here on are the hand-off files' own.
puts "handoff: reading the layout"
read_def $out/$design.def
read_spef $out/$design.$corner.spef
set ::clock_tree_built 1

# worst path of every endpoint, so that two sets of constraints compare line by line
proc report_endpoints {prefix} {
  report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $prefix.hold.rpt
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -no_clock }
  set file [open $prefix.unconstrained.rpt w]
  puts $file "findings [llength [regexp -all -inline -line {^.*\S.*$} $found]]"
  puts -nonewline $file $found
  close $file
  report_worst_slack -max -digits 3 > $prefix.worst.rpt
  report_worst_slack -min -digits 3 >> $prefix.worst.rpt
}
