# the fast corner in the functional mode, where hold binds
set corners {ff}
set modes {func}
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
load_stage $::env(REPORT_ODB)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set budget_pct 8.0

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
# delay cells, and the buffers that repairs name as hold buffers
proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}
proc is_buffer {inst} {
  regexp {^(HB|BUF)} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a register, from its clock pin back to a root mux
proc domain_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^u_(core|cfg|trace)_clk_mux\.} [$source getName] -> domain]} {
      return $domain
    }
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$source findITerm $input]
    if {$iterm eq "NULL" || $iterm eq ""} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# loads at the end of a chain of buffers
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  return $loads
}

# driver at the start of a chain of buffers
proc chain_source {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
  }
  return ""
}

proc classify {inst} {
  set loads [chain_loads $inst]
  foreach load $loads {
    if {$load ne "port" && [[[$load getInst] getMaster] isBlock]} {
      return "macro pins"
    }
  }
  foreach load $loads {
    if {$load ne "port" && [[$load getMTerm] getName] eq "SI"} {
      return "scan shift"
    }
  }
  set source [chain_source $inst]
  if {$source eq "port"} {
    return "port inputs"
  }
  # a path between domains, found by the clocks of the shortest path through the cell, since
  # logic between the launching flop and the buffer hides it from the chain of buffers
  set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ni {"" NULL} && $end_clock ni {"" NULL} && [get_name $start_clock] ne [get_name $end_clock]} {
      return "cross-domain"
    }
  }
  if {$source ne "" && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
    set from [domain_of [$source getInst]]
    foreach load $loads {
      if {$load eq "port" || ![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        continue
      }
      set to [domain_of [$load getInst]]
      if {$from ne "" && $to ne "" && $from ne $to} {
        return "cross-domain"
      }
    }
  }
  return "other"
}

# scan hops to and from the chain ports, reported beside the classes
proc scan_port_hop {inst} {
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return scan_out
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  if {[chain_source $inst] eq "port"} {
    return scan_in
  }
  return ""
}

set port_hops {scan_in 0 scan_out 0}
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set classes {}
foreach class {"cross-domain" "macro pins" "port inputs" "scan shift" "other"} {
  dict set classes $class [list 0 0.0]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  # spares carry no function until a change uses them, so they are in neither the classes nor the area
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {![is_hold_cell $inst]} {
    continue
  }
  set class [classify $inst]
  if {$class in {"scan shift" "other"}} {
    set port [scan_port_hop $inst]
    if {$port eq "scan_in" && $class eq "scan shift" || $port eq "scan_out"} {
      dict incr port_hops $port
    }
  }
  lassign [dict get $classes $class] count class_area
  dict set classes $class [list [incr count] [expr {$class_area + [area $inst]}]]
}

set total_count 0
set total_area 0.0
puts [format "hold: %-14s %8s %10s" class cells um2]
dict for {class figures} $classes {
  lassign $figures count class_area
  puts [format "hold: %-14s %8d %10.1f" $class $count $class_area]
  incr total_count $count
  set total_area [expr {$total_area + $class_area}]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "hold: %-14s %8d %10.1f" total $total_count $total_area]
puts [format "hold: port hops of the chains, %d cells on scan_in hops (scan shift), %d on scan_out hops" \
  [dict get $port_hops scan_in] [dict get $port_hops scan_out]]
puts [format "hold: %d spare cells of %.1f um2 left out" $spare_count $spare_area]
puts [format "hold: %.2f%% of %.1f um2 of standard cells, budget %.1f%%" $share $cell_area $budget_pct]
if {$share >= $budget_pct} {
  puts "FAIL: hold cells take [format %.2f $share]% of the standard-cell area"
  exit 1
}
