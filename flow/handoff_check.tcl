source [file join [file dirname [info script]] settings.tcl]
set out $::env(HANDOFF_DIR)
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
  foreach mode $modes {
    lappend names ${design}_$mode.$corner.sdc ${design}_$mode.$corner.lib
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
set mode_clocks {func {core_clk cfg_clk trace_clk} shift {scan_clk}}
foreach corner $corners {
  foreach mode $modes {
    set name ${design}_$mode.$corner.sdc
    if {![file isfile $path($name)]} continue
    set text [read_text $path($name)]
    set number 0
    foreach line [split $text \n] {
      incr number
      if {[regexp $outside $line]} {
        fail "$name line $number does not stand alone: [string range [string trim $line] 0 80]"
      }
    }
    foreach clock [dict get $mode_clocks $mode] {
      if {![regexp "(^|\n)create_clock -name $clock " $text]} {
        fail "$name has no clock $clock"
      }
    }
    if {![regexp {set_input_delay [^\n]*-reference_pin} $text] || ![regexp {set_output_delay [^\n]*-reference_pin} $text]} {
      fail "$name has no port budget counted at a register"
    }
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
    scan_clk setup [concat $scan_in scan_en] \
    scan_clk hold [concat $scan_in scan_en] \
    scan_clk {Reg Clk to Q} $scan_out]]

set libraries {}
foreach corner $corners {
  foreach mode $modes {
    set name ${design}_$mode.$corner.lib
    if {![file isfile $path($name)]} continue
    set file_name [file normalize $path($name)]
    if {![regexp {library\s*\(\s*"?([^")\s]+)} [string range [read_text $file_name] 0 4000] -> library]} {
      fail "$name has no library name"
      continue
    }
    if {$library ne "${design}_${mode}_$corner"} {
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
  }
}

if {$failures} {
  puts "handoff: $failures faults in $out"
  exit 1
}
puts "handoff: [llength $names] files in $out, constraints stand alone, timing views read back with their port arcs"
