set open_gates 1
source [file join [file dirname [info script]] handoff_layout.tcl]

# The port budgets count from the mean clock arrival at this corner, so the parasitics are read
# before the constraints and every mode and corner gets a file of its own.
read_sdc $::env(HANDOFF_PROJECT_SDC)
report_endpoints $::env(HANDOFF_REFERENCE)

# In shift the project holds scan_en at its port, which also holds every clock gate's test enable
# at 1. The hand-off holds the scan flops' enables at 1 pin by pin instead, and the gates' test
# enables at 0 with their functional enables free. That times the same paths, and a timer that
# reads the kit's own Liberty then passes the clock through every gate.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set gate_enables {}
  set scan_enables {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength [lmap output $outputs { if {![sta::is_clock $output]} continue; set output }]]} {
      lappend gate_enables $pin
    } else {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  set_case_analysis 0 $gate_enables
  puts "handoff: scan_en held at [llength $scan_enables] scan enables and released at [llength $gate_enables] clock gates"
}

set grade $::env(HANDOFF_GRADE)
write_sdc -digits 6 $out/${design}_${grade}_$mode.$corner.sdc
