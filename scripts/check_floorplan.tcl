set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "CHECK_STAGE must be floorplan or placed"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
# a known fault from tests/cases, which this check must report
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# routing layers
set limits [open $root/signoff/wte.limits.toml]
set locked_top ""
foreach text [split [read $limits] \n] {
  regexp {^\s*top_layer\s*=\s*"(\w+)"} $text -> locked_top
}
close $limits
if {$locked_top eq ""} {
  fail "no routing top_layer in the limits"
} elseif {$max_routing_layer ne $locked_top} {
  fail "flow routes signals up to $max_routing_layer, the limit is $locked_top"
} else {
  pass "signal routing up to $max_routing_layer"
}
set top_level [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]

# outline
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $aspect_ratio) > 0.01} {
  fail "die [format %.3f $die_width] x [format %.3f $die_height] um has aspect [format %.3f $aspect], not $aspect_ratio"
} else {
  pass "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f $aspect]"
}

# utilization, before placement only, since repair and the clock tree add cells later
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
if {$stage eq "floorplan"} {
  if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
    fail "utilization [format %.2f $utilization]% is not within 1 point of [expr {100.0 * $target_utilization}]%"
  } else {
    pass "utilization [format %.2f $utilization]%"
  }
} else {
  puts "note: utilization after placement [format %.2f $utilization]%"
}

# macros
set state {}
set fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64" && [regexp [dict get $macro_patterns $master] $name -> lane half]} {
    dict set state $lane $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp [dict get $macro_patterns $master] $name -> half]} {
    dict set fifo $half $inst
  } else {
    fail "macro $name ($master) has no place in the floorplan"
  }
}
proc box {inst} {
  set bbox [$inst getBBox]
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}
proc on_grid {value origin step} {
  set steps [expr {($value - $origin) / $step}]
  expr {abs($steps - round($steps)) < 1e-3}
}
proc check_macro {inst orientation} {
  lassign [box $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], its pins must face the channel ($orientation)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {$x0 < $::core_llx - 1e-3 || $y0 < $::core_lly - 1e-3 || $x1 > $::core_urx + 1e-3 || $y1 > $::core_ury + 1e-3} {
    fail "$name lies outside the core"
  }
  if {![on_grid $x0 $::core_llx 0.054] || ![on_grid $y0 $::core_lly 0.27]} {
    fail "$name at ($x0, $y0) is off the placement grid"
  }
}
proc check_pair {label left right} {
  check_macro $left MY
  check_macro $right R0
  set channel [expr {[lindex [box $right] 0] - [lindex [box $left] 2]}]
  if {$channel < $::min_channel} {
    fail "$label channel [format %.2f $channel] um is under $::min_channel um"
  } else {
    pass "$label pair faces a [format %.2f $channel] um channel"
  }
  if {abs([lindex [box $left] 1] - [lindex [box $right] 1]) > 1e-3} {
    fail "$label macros are not level"
  }
}
if {[dict size $state] != 4 || [dict size $fifo] != 2} {
  fail "expected 4 state pairs and 1 FIFO pair, found [dict size $state] and [dict size $fifo]"
} else {
  set previous_x -1
  for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $state $lane lo] || ![dict exists $state $lane hi]} {
      fail "lane $lane lacks a state macro"
      continue
    }
    set left [dict get $state $lane lo]
    set right [dict get $state $lane hi]
    check_pair "lane $lane" $left $right
    lassign [box $left] x0 y0
    lassign [box $right] - - x1 y1
    if {$y0 < 11.0 || $y1 > 43.0} {
      fail "lane $lane macros span y [format %.2f $y0] to [format %.2f $y1], outside the state row"
    }
    if {$x0 < $previous_x} {
      fail "lane $lane is left of lane [expr {$lane - 1}]"
    }
    set previous_x $x1
  }
  check_pair "FIFO" [dict get $fifo lo] [dict get $fifo hi]
  lassign [box [dict get $fifo lo]] x0 y0
  lassign [box [dict get $fifo hi]] - - x1 y1
  if {$x0 < $die_width / 2 || $y0 < $die_height / 2 || $core_urx - $x1 > 1.0 || $core_ury - $y1 > 3.0} {
    fail "FIFO macros are not in the upper-right corner"
  }
}

# keep-outs
set intrusions 0
set cell_count 0
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  box $inst
}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  incr cell_count
  lassign [box $inst] cx0 cy0 cx1 cy1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $macro_halo + 1e-3 && $cx0 < $mx1 + $macro_halo - 1e-3 &&
        $cy1 > $my0 - $macro_halo + 1e-3 && $cy0 < $my1 + $macro_halo - 1e-3} {
      if {$intrusions < 5} {
        fail "[$inst getName] lies within $macro_halo um of a macro"
      }
      incr intrusions
    }
  }
}
if {$intrusions > 0} {
  fail "$intrusions cells inside macro halos"
} else {
  pass "$cell_count placed cells keep $macro_halo um from the macros"
}

# pin sides
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {}
  }
  set bbox [lindex [[lindex $bpins 0] getBoxes] 0]
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]] [$bbox getTechLayer]
}
proc edge_of {pin} {
  lassign $pin x0 y0 x1 y1
  if {$y0 < 1e-3} { return bottom }
  if {$y1 > $::die_height - 1e-3} { return top }
  if {$x0 < 1e-3} { return left }
  if {$x1 > $::die_width - 1e-3} { return right }
  return inside
}
set sides {
  bottom {sm* core_clk core_rst_n}
  right {m_axis_* trace_clk trace_rst_n}
  left {s_axil_* cfg_clk cfg_rst_n scan_*}
}
set wrong 0
set lane_spans {}
set scan_top 0.0
set control_bottom $die_height
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [pin_box $bterm]
  if {$pin eq ""} {
    fail "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[[lindex $pin 4] getName] ne "M7"} {
      fail "supply port $name is on [[lindex $pin 4] getName], not on the M7 straps"
    }
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set edge [edge_of $pin]
  if {$expected eq "" || $edge ne $expected} {
    fail "port $name is on the $edge edge, expected [expr {$expected eq {} ? {none} : $expected}]"
    incr wrong
  }
  if {[[lindex $pin 4] getRoutingLevel] > $top_level} {
    fail "port $name is on [[lindex $pin 4] getName], above $max_routing_layer"
  }
  lassign $pin x0 y0 x1 y1
  if {[regexp {^sm(\d)_} $name -> lane]} {
    if {![dict exists $lane_spans $lane]} {
      dict set lane_spans $lane [list $x0 $x1]
    }
    lassign [dict get $lane_spans $lane] low high
    dict set lane_spans $lane [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
  }
  if {[string match scan_* $name]} {
    set scan_top [expr {max($scan_top, $y1)}]
  }
  if {[string match s_axil_* $name] || $name in {cfg_clk cfg_rst_n}} {
    set control_bottom [expr {min($control_bottom, $y0)}]
  }
  if {$name eq "core_clk" && ($x0 > $core_llx + 5.0 || $edge ne "bottom")} {
    fail "core_clk at x [format %.2f $x0] is not at the lower-left corner"
  }
}
if {$wrong == 0} {
  pass "every port on its edge"
}
for {set lane 1} {$lane < 4} {incr lane} {
  if {![dict exists $lane_spans $lane] || ![dict exists $lane_spans [expr {$lane - 1}]]} {
    fail "event ports of lane $lane or [expr {$lane - 1}] are missing"
  } elseif {[lindex [dict get $lane_spans $lane] 0] <= [lindex [dict get $lane_spans [expr {$lane - 1}]] 1]} {
    fail "event ports of SM$lane are not right of those of SM[expr {$lane - 1}]"
  }
}
if {$scan_top > $control_bottom} {
  fail "scan ports reach above the AXI4-Lite ports on the left edge"
}
if {[dict size $state] == 4} {
  dict for {lane span} $lane_spans {
    lassign $span low high
    set macro_low [lindex [box [dict get $state $lane lo]] 0]
    set macro_high [lindex [box [dict get $state $lane hi]] 2]
    if {$low < $macro_low - 1.0 || $high > $macro_high + 1.0} {
      fail "event ports of SM$lane span x [format %.1f $low] to [format %.1f $high], outside their lane"
    }
  }
}

# scan chains, after placement
proc through {master} {
  # buffers, inverters and delay cells pass a chain or a clock through
  regexp {^(BUF|INV|HB|CKINV)} $master
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the domain is kept per clock net, since a net's driver is found by a walk over all its pins
set domain_by_net {}
proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $::domain_by_net $key]} {
    dict set ::domain_by_net $key [trace_domain $net]
  }
  dict get $::domain_by_net $key
}
proc trace_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    set master [[$source getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {![through $master] && ![string match ICG* $master]} {
      return ""
    }
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

# chain successors of a net: scan inputs and scan outputs reached through buffers and inverters
proc successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[through $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set scan_flops {}
  set spare_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [regexp $spare_pattern [$inst getName]]} {
      dict set spare_flops [$inst getName] 0
    } elseif {[string match SDF* $master]} {
      dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      set kept 0
      foreach pattern $scan_exclude_patterns {
        if {[regexp $pattern [$inst getName]]} {
          set kept 1
        }
      }
      if {!$kept} {
        fail "flop [$inst getName] ($master) is not a scan flop"
      }
      lappend plain_flops [$inst getName]
    }
  }
  puts "note: [dict size $scan_flops] scan flops, [llength $plain_flops] synchronizer flops kept plain"
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    while {1} {
      set next [successors $net]
      if {[llength $next] != 1} {
        fail "chain $chain branches or breaks after $length flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $object"
        }
        break
      }
      set name [$object getName]
      if {[dict exists $spare_flops $name]} {
        fail "chain $chain takes in spare flop $name"
        if {[dict get $spare_flops $name]} {
          break
        }
        dict set spare_flops $name 1
      } elseif {[dict get $scan_flops $name]} {
        fail "chain $chain passes $name twice or shares it with another chain"
        break
      } else {
        dict set scan_flops $name 1
      }
      incr length
      set domain [domain_of $object]
      if {$domain eq ""} {
        fail "chain $chain: $name reaches no domain clock mux"
      }
      dict set domains $domain 1
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain breaks at $name"
        break
      }
    }
    if {[dict size $domains] > 1} {
      fail "chain $chain mixes domains [dict keys $domains]"
    }
    lappend lengths $length
    puts "note: chain $chain, [dict keys $domains], $length flops"
  }
  set missed 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missed
    }
  }
  if {$missed > 0} {
    fail "$missed scan flops are on no chain"
  } elseif {[llength $lengths] == $scan_chain_count} {
    pass "$scan_chain_count chains, each in one domain, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }

  # spare flops, outside the chains until a change uses them
  set outside {}
  dict for {name seen} $spare_flops {
    if {!$seen} {
      lappend outside $name
    }
    if {[domain_of [$block findInst $name]] eq ""} {
      fail "spare flop $name reaches no domain clock mux"
    }
  }
  if {[llength $outside] > 0} {
    puts "note: [llength $outside] spare flops outside the chains: [join [lsort $outside]]"
  } else {
    puts "note: no spare flops outside the chains"
  }
}

# scan enable tree, after placement
if {$stage eq "placed"} {
  set queue [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  set enables 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[through [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$widest > $max_fanout} {
    fail "a scan_en net drives $widest loads, over $max_fanout"
  } else {
    pass "scan_en reaches $enables enable pins through a tree of fanout $widest at most"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in the $stage check"
  exit 1
}
puts "check_floorplan: $stage check passed"
exit 0
