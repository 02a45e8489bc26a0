source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
set grades {mission fast}
set corners {ss tt ff}
set modes {func shift}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# files
set names [list $design.odb $design.def $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend names $design.$corner.spef
}
set scenes {}
foreach grade $grades {
  foreach mode $modes {
    foreach corner $corners {
      lappend scenes $grade $mode $corner
      lappend names ${design}_${grade}_$mode.$corner.sdc ${design}_${grade}_$mode.$corner.lib
    }
  }
}
foreach name $names {
  set path($name) $out/$name
}

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

foreach name $names {
  if {![file isfile $path($name)] || [file size $path($name)] == 0} {
    fail "$name is missing or empty"
  }
}

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

# constraints
# A copy must not read files, the environment or the sign-off command's procedures.
set outside {^\s*(source|read_sdc|include)\M|\m(at_mean_arrival|mean_clock_arrival|clock_tree_built)\M|\$(::)?env\M|\[\s*(exec|glob|open|file)\M|(^|[\s\{"\[])~?/[A-Za-z_.]}
# Every clock must run at its grade's period in ps, so that a file written at the other grade fails.
set periods {
  mission {func {core_clk 1000 cfg_clk 2000 trace_clk 1250} shift {scan_clk 10000}}
  fast {func {core_clk 909 cfg_clk 1818 trace_clk 1136} shift {scan_clk 10000}}
}
foreach {grade mode corner} $scenes {
  set name ${design}_${grade}_$mode.$corner.sdc
  if {![file isfile $path($name)]} continue
  set text [read_text $path($name)]
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp $outside $line]} {
      fail "$name line $number does not stand alone: [string range [string trim $line] 0 80]"
    }
  }
  dict for {clock period} [dict get $periods $grade $mode] {
    if {![regexp "(^|\n)create_clock -name $clock -period (\\S+) " $text -> - found]} {
      fail "$name has no clock $clock"
    } elseif {![string is double -strict $found] || $found != $period} {
      fail "$name clocks $clock at $found ps, not at the $grade grade's $period ps"
    }
  }
  if {![regexp {set_input_delay [^\n]*-reference_pin} $text] || ![regexp {set_output_delay [^\n]*-reference_pin} $text]} {
    fail "$name has no port budget counted at a register"
  }
}

# timing views
# Each view is read back and must hold the arcs that the chip times at the ports.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
# The raw resets are timed against scan_clk in shift only. In func the constraints replace their
# single-cycle setup by a bound inside the block and remove their hold check, so a view has no arc.
set raw_resets {core_rst_n cfg_rst_n trace_rst_n}
set expected [dict create func [list \
    core_clk setup {sm0_ev_valid sm3_ev_target[44] sm_timestamp[0]} \
    core_clk hold {sm0_ev_valid sm3_ev_target[44] sm_timestamp[0]} \
    core_clk {Reg Clk to Q} {sm0_ev_ready sm3_ev_ready} \
    cfg_clk setup {s_axil_awvalid s_axil_wdata[31]} \
    cfg_clk hold {s_axil_awvalid s_axil_wdata[31]} \
    cfg_clk {Reg Clk to Q} {s_axil_rvalid s_axil_rdata[0]} \
    trace_clk setup {m_axis_tready} \
    trace_clk hold {m_axis_tready} \
    trace_clk {Reg Clk to Q} {m_axis_tvalid m_axis_tlast m_axis_tdata[127]}] \
  shift [list \
    scan_clk setup [concat $scan_in scan_en $raw_resets] \
    scan_clk hold [concat $scan_in scan_en $raw_resets] \
    scan_clk {Reg Clk to Q} $scan_out]]

set libraries {}
foreach {grade mode corner} $scenes {
  set name ${design}_${grade}_$mode.$corner.lib
  if {![file isfile $path($name)]} continue
  set file_name [file normalize $path($name)]
  if {![regexp {library\s*\(\s*"?([^")\s]+)} [string range [read_text $file_name] 0 4000] -> library]} {
    fail "$name has no library name"
    continue
  }
  if {$library ne "${design}_${grade}_${mode}_$corner"} {
    fail "$name holds library $library"
  }
  if {$file_name ni $libraries} {
    if {[catch {read_liberty $file_name} message]} {
      fail "$name does not read: $message"
      continue
    }
    lappend libraries $file_name
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$name has no cell $design"
    continue
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs "[[$arc_set from] name] [$arc_set role]" [[$arc_set to] name]
  }
  foreach {clock role ports} [dict get $expected $mode] {
    set reached [expr {[dict exists $arcs "$clock $role"] ? [dict get $arcs "$clock $role"] : {}}]
    foreach port $ports {
      if {$port ni $reached} {
        fail "$name has no $role arc from $clock to $port"
      }
    }
  }
  if {$mode eq "func"} {
    dict for {key ports} $arcs {
      lassign $key from
      foreach port [lsort -unique [concat $from $ports]] {
        if {$port in $raw_resets} {
          fail "$name has a [lrange $key 1 end] arc from $from to $port, which the constraints remove"
        }
      }
    }
  }
}

# clock-to-output of every output, the first entry of its rise table
proc clock_to_output {text} {
  set delays {}
  set pin ""
  set edge 0
  set rise 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set edge 0
      set rise 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set edge 0
      set rise 0
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge} $line]} {
      set edge 1
    } elseif {$edge && [regexp {^\s*cell_rise\s*\(} $line]} {
      set rise 1
    } elseif {$rise && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $delays $pin] || $value < [dict get $delays $pin]} {
        dict set delays $pin $value
      }
      set rise 0
    }
  }
  return $delays
}

# Each view is written in a session with its own corner alone, so the ff view must be faster than
# the ss view. With ss loaded as well, it would take the slow clock-to-output and hide hold misses.
foreach grade $grades {
  foreach mode $modes {
    set slow ${design}_${grade}_$mode.ss.lib
    set fast ${design}_${grade}_$mode.ff.lib
    if {![file isfile $path($slow)] || ![file isfile $path($fast)]} continue
    set slow_delays [clock_to_output [read_text $path($slow)]]
    set fast_delays [clock_to_output [read_text $path($fast)]]
    if {[dict size $slow_delays] == 0} {
      fail "$slow has no clock-to-output arc"
      continue
    }
    set slower {}
    dict for {port delay} $slow_delays {
      if {![dict exists $fast_delays $port]} {
        fail "$fast has no clock-to-output arc to $port"
      } elseif {[dict get $fast_delays $port] >= $delay} {
        lappend slower "$port [dict get $fast_delays $port] against $delay"
      }
    }
    if {[llength $slower]} {
      fail "$fast clock-to-output is not below ${slow}'s at [llength $slower] outputs ([lindex $slower 0] ps)"
    }
    set port [lindex [lsort [dict keys $slow_delays]] 0]
    if {[dict exists $fast_delays $port]} {
      puts "handoff: $grade $mode clock-to-output at [dict size $slow_delays] outputs, $port [dict get $slow_delays $port] ps at ss and [dict get $fast_delays $port] ps at ff"
    }
  }
}

if {$failures} {
  puts "handoff: $failures faults in $out"
  exit 1
}
puts "handoff: [llength $names] files in $out, constraints stand alone at their grade's periods, timing views read back with their port arcs, no raw reset arc in func, ff views faster than ss"
