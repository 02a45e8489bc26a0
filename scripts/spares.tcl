set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

foreach variable {SPARES_ODB SPARES_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable names no file"
    exit 1
  }
}
set odb_file $::env(SPARES_ODB)
set report [open $::env(SPARES_REPORT) w]

set failures 0
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}
proc fail {message} {
  incr ::failures
  say "FAIL: $message"
}
proc finish {} {
  set layout [file tail $::odb_file]
  if {$::failures > 0} {
    say "spares: $::failures failures in $layout"
    close $::report
    exit 1
  }
  say "spares: $::island_count islands and $::cell_count spare cells in $layout passed"
  close $::report
  exit 0
}

set record_file [expr {[info exists ::env(SPARES_RECORD)] ? $::env(SPARES_RECORD) : "$root/build/wte/pnr/4_2_spares.txt"}]
say "spares: database $odb_file"
say "spares: record $record_file"
if {![file isfile $odb_file]} {
  fail "no database at $odb_file"
  finish
}
if {![file isfile $record_file]} {
  fail "no spare record at $record_file"
  finish
}
set channel [open $record_file]
set record_text [read $channel]
close $channel

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $odb_file
# a known fault from tests/cases, which this check must report
if {[info exists ::env(SPARES_CASE)]} {
  source $::env(SPARES_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# the mix of an island, by kind
set mix {}
foreach cells $spare_rows {
  foreach {kind master_name} $cells {
    dict set mix $kind $master_name
  }
}
proc is_flop {master_name} {
  string match SDF* $master_name
}
proc is_tie {master_name} {
  regexp {^TIE(LO|HI)} $master_name
}

# the spare stage's record
set islands {}
set record_cells {}
set number 0
foreach line [split $record_text \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^island (\d+) (\w+) (\w+) (-?[0-9.]+) (-?[0-9.]+) (-?\d+) (-?\d+)$} $line -> index region domain]} {
    set index [scan $index %d]
    if {[dict exists $islands $index]} {
      fail "record line $number repeats island $index"
    }
    dict set islands $index [dict create region $region domain $domain cells {}]
  } elseif {[regexp {^cell (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (\d+)$} $line -> name master_name x y orient index]} {
    set index [scan $index %d]
    if {[dict exists $record_cells $name]} {
      fail "record line $number repeats cell $name"
    }
    dict set record_cells $name [dict create master $master_name x $x y $y orient $orient island $index]
  } else {
    fail "record line $number is unparsed: $line"
  }
}
set island_count [dict size $islands]
set cell_count [dict size $record_cells]
if {$island_count == 0} {
  fail "the record lists no islands"
  finish
}

# record against the settings: names, domains and the mix of every island
dict for {name cell} $record_cells {
  set index [dict get $cell island]
  set prefix [format spare_%02d_ $index]
  if {![dict exists $islands $index]} {
    fail "record cell $name names island $index, which the record lacks"
  } elseif {![string match $prefix* $name] || ![regexp $spare_pattern $name]} {
    fail "record cell $name does not carry the name of island $index"
  } else {
    dict update islands $index island {
      dict lappend island cells [string range $name [string length $prefix] end]
    }
  }
}
dict for {index island} $islands {
  set name [format spare_%02d $index]
  if {![dict exists $spare_clock_roots [dict get $island domain]]} {
    fail "island $name has domain [dict get $island domain], which spare_clock_roots lacks"
  }
  set kinds [lsort [dict get $island cells]]
  if {$kinds ne [lsort [dict keys $mix]]} {
    fail "island $name holds [join $kinds {, }], not the mix of spare_rows"
    continue
  }
  foreach kind $kinds {
    set recorded [dict get $record_cells ${name}_$kind master]
    if {$recorded ne [dict get $mix $kind]} {
      fail "island $name records ${name}_$kind as $recorded, spare_rows gives [dict get $mix $kind]"
    }
  }
}

# presence, master, grid point and fixed status
set present {}
dict for {name cell} $record_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name removed"
    continue
  }
  dict set present $name $inst
  set master_name [[$inst getMaster] getName]
  if {$master_name ne [dict get $cell master]} {
    fail "spare $name master changed from [dict get $cell master] to $master_name"
  }
  lassign [$inst getLocation] x y
  if {$x != [dict get $cell x] || $y != [dict get $cell y] || [$inst getOrient] ne [dict get $cell orient]} {
    fail "spare $name moved from its grid point ([um [dict get $cell x]], [um [dict get $cell y]]) [dict get $cell orient]\
      to ([um $x], [um $y]) [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "spare $name is not fixed ([$inst getPlacementStatus])"
  }
}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && ![dict exists $record_cells [$inst getName]]} {
    fail "instance [$inst getName] ([[$inst getMaster] getName]) has a spare name but is not in the record"
  }
}

# counts by master and by region
say ""
say "spare cells by master"
say [format "%-24s %8s %8s" master recorded present]
set recorded_by_master {}
set present_by_master {}
dict for {name cell} $record_cells {
  dict incr recorded_by_master [dict get $cell master]
  if {[dict exists $present $name]} {
    dict incr present_by_master [[[dict get $present $name] getMaster] getName]
  }
}
foreach master_name [lsort [dict keys [dict merge $recorded_by_master $present_by_master]]] {
  set recorded [expr {[dict exists $recorded_by_master $master_name] ? [dict get $recorded_by_master $master_name] : 0}]
  set found [expr {[dict exists $present_by_master $master_name] ? [dict get $present_by_master $master_name] : 0}]
  say [format "%-24s %8d %8d" $master_name $recorded $found]
}
say [format "%-24s %8d %8d" total $cell_count [dict size $present]]
say ""
say "islands by region"
set domain_names [dict keys $spare_clock_roots]
say [format "%-14s %8s %8s[string repeat { %8s} [llength $domain_names]]" region islands cells {*}$domain_names]
set region_names {lane0_channel lane1_channel lane2_channel lane3_channel fifo_channel rest}
foreach region $region_names {
  set count 0
  set cells 0
  set domains [lmap domain $domain_names {list $domain 0}]
  set domains [concat {*}$domains]
  dict for {index island} $islands {
    if {[dict get $island region] ne $region} {
      continue
    }
    incr count
    if {[dict exists $domains [dict get $island domain]]} {
      dict incr domains [dict get $island domain]
    }
    foreach kind [dict get $island cells] {
      if {[dict exists $present [format spare_%02d_%s $index $kind]]} {
        incr cells
      }
    }
  }
  say [format "%-14s %8d %8d[string repeat { %8d} [llength $domain_names]]" $region $count $cells {*}[dict values $domains]]
}
dict for {index island} $islands {
  if {[dict get $island region] ni $region_names} {
    fail "island [format spare_%02d $index] has region [dict get $island region], which the flow does not derive"
  }
}

# ties, open outputs and the chains
proc other_pins {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}
proc pins {count} {
  expr {$count == 1 ? "1 other pin" : "$count other pins"}
}
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [$iterm getSigType] ni {POWER GROUND}} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers "port [$bterm getName]"
  }
  return $drivers
}
set tied_pins 0
set open_outputs 0
dict for {index island} $islands {
  set name [format spare_%02d $index]
  set low [$block findNet ${name}_lo]
  set tie_pin ${name}_tielo/L
  set expected {}
  foreach kind [dict get $island cells] {
    if {![dict exists $present ${name}_$kind]} {
      continue
    }
    set inst [dict get $present ${name}_$kind]
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        dict set expected [$inst getName]/$pin 1
        if {$net eq "NULL"} {
          fail "spare input [$inst getName]/$pin is floating"
        } elseif {$net eq $low} {
          incr tied_pins
        } elseif {[is_flop $master_name] && $pin eq "SI"} {
          fail "spare flop [$inst getName] scan input is on net [$net getName], driven by\
            [join [drivers_of $net] {, }], so the flop stands in a chain"
        } else {
          fail "spare input [$inst getName]/$pin is on net [$net getName], not ${name}_lo"
        }
      } elseif {[string match TIELO* $master_name]} {
        if {$net eq "NULL" || $net ne $low} {
          fail "tie-low [$inst getName]/$pin is on [expr {$net eq {NULL} ? {no net} : "net [$net getName]"}], not ${name}_lo"
        }
      } elseif {[string match TIEHI* $master_name]} {
        if {$net ne "NULL"} {
          fail "tie-high [$inst getName]/$pin is on net [$net getName] with [pins [other_pins $net]]"
        } else {
          incr open_outputs
        }
      } elseif {$net eq "NULL" || [other_pins $net] == 0} {
        incr open_outputs
      } elseif {[is_flop $master_name]} {
        fail "spare flop [$inst getName] output $pin drives net [$net getName] with [pins [other_pins $net]],\
          so the flop stands in a chain or feeds logic"
      } else {
        fail "spare output [$inst getName]/$pin drives net [$net getName] with [pins [other_pins $net]]"
      }
    }
  }
  if {$low eq "NULL"} {
    fail "net ${name}_lo is missing"
    continue
  }
  set drivers [drivers_of $low]
  if {$drivers ne [list $tie_pin]} {
    fail "net ${name}_lo is driven by [expr {$drivers eq {} ? {nothing} : [join $drivers {, }]}], not by its tie-low alone"
  }
  foreach iterm [$low getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![dict exists $expected $pin]} {
      fail "net ${name}_lo reaches $pin, which is not a tied input of its island"
    }
  }
}
say ""
say "spares: $tied_pins inputs on their island's tie-low net, $open_outputs outputs unconnected"

# dont_touch
set kept 0
set logic_count 0
set free_flops 0
set flop_count 0
set kept_nets 0
dict for {name inst} $present {
  set master_name [[$inst getMaster] getName]
  if {[is_flop $master_name]} {
    incr flop_count
    if {[$inst isDoNotTouch]} {
      fail "spare flop $name is dont_touch, which stops the clock tree builder"
    } else {
      incr free_flops
    }
  } else {
    incr logic_count
    if {![$inst isDoNotTouch]} {
      fail "spare $name is not dont_touch"
    } else {
      incr kept
    }
  }
}
dict for {index island} $islands {
  set low [$block findNet [format spare_%02d_lo $index]]
  if {$low ne "NULL"} {
    if {[$low isDoNotTouch]} {
      incr kept_nets
    } else {
      fail "net [$low getName] is not dont_touch"
    }
  }
}
say "spares: dont_touch on $kept of $logic_count logic spares and ties and on $kept_nets of $island_count tie-low nets,\
  off on $free_flops of $flop_count spare flops"

# spare flops as sinks of their domain's ungated clock
set roots {}
set tree_built {}
dict for {domain root_name} $spare_clock_roots {
  dict set roots $root_name $domain
  dict set tree_built $domain 0
  set root [$block findInst $root_name]
  if {$root eq "NULL" || [$root findITerm Y] eq "NULL" || [[$root findITerm Y] getNet] eq "NULL"} {
    fail "no root clock net of the $domain domain at $root_name/Y"
    continue
  }
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      dict set tree_built $domain 1
    }
  }
}
proc design_flops_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![regexp $::spare_pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set sinks {}
dict for {index island} $islands {
  set name [format spare_%02d_flop $index]
  set domain [dict get $island domain]
  if {![dict exists $present $name] || ![dict exists $spare_clock_roots $domain]} {
    continue
  }
  set clock_pin [[dict get $present $name] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    fail "spare flop $name clock pin is floating"
    continue
  }
  set leaf [$clock_pin getNet]
  set net $leaf
  set levels 0
  set reached ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "spare flop $name clock reaches port [[lindex [$net getBTerms] 0] getName] ahead of any root mux"
      break
    }
    if {[llength $drivers] != 1} {
      fail "spare flop $name clock net [$net getName] has [llength $drivers] drivers"
      break
    }
    set source [[lindex $drivers 0] getInst]
    set master_name [[$source getMaster] getName]
    if {[dict exists $roots [$source getName]]} {
      set pin [[[lindex $drivers 0] getMTerm] getName]
      if {$pin ne "Y"} {
        fail "spare flop $name clock comes from [$source getName]/$pin, not its output Y"
      } elseif {[dict get $roots [$source getName]] ne $domain} {
        fail "spare flop $name is clocked by the [dict get $roots [$source getName]] domain, its island's is $domain"
      } else {
        set reached $domain
      }
      break
    }
    if {[is_tie $master_name]} {
      fail "spare flop $name clock is tied (net [$net getName], driven by [$source getName])"
      break
    }
    if {[string match ICG* $master_name]} {
      fail "spare flop $name clock passes the clock gate [$source getName] ($master_name)"
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name] || [$source findITerm A] eq "NULL" || [[$source findITerm A] getNet] eq "NULL"} {
      fail "spare flop $name clock passes [$source getName] ($master_name), which is not a clock buffer or inverter"
      break
    }
    incr levels
    set net [[$source findITerm A] getNet]
  }
  if {$depth == 64} {
    fail "spare flop $name clock reaches no root mux within 64 cells"
  }
  if {$reached eq ""} {
    continue
  }
  if {[dict get $tree_built $domain] && $levels == 0} {
    fail "spare flop $name hangs on the root net of the $domain clock, not on a leaf of its tree"
  }
  dict lappend sinks $domain [list $name $levels [design_flops_on $leaf]]
}
say ""
say "spare flops as clock sinks"
say [format "%-8s %6s %10s %8s %14s %8s" domain flops "root net" leaves "shared leaves" levels]
set sink_total 0
set shared_total 0
foreach domain [dict keys $spare_clock_roots] {
  set flops [expr {[dict exists $sinks $domain] ? [dict get $sinks $domain] : {}}]
  set on_root 0
  set on_leaves 0
  set shared 0
  set depths {}
  foreach sink $flops {
    lassign $sink - levels design
    if {$levels == 0} {
      incr on_root
    } else {
      incr on_leaves
      if {$design > 0} {
        incr shared
      }
    }
    lappend depths $levels
  }
  set level_range [expr {$depths eq {} ? "-" : "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"}]
  say [format "%-8s %6d %10d %8d %14d %8s" $domain [llength $flops] $on_root $on_leaves $shared $level_range]
  incr sink_total [llength $flops]
  incr shared_total $shared
}
say "spares: $sink_total of $flop_count spare flops reach their domain's root mux with no clock gate,\
  $shared_total on tree leaves shared with the design's own flops"

# regions, as the spare stage derives them from the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [$inst getBBox]
  }
}
set regions {}
foreach {region lo_name hi_name} {
  lane0_channel u_lane0.u_state.u_sram_lo.u_macro u_lane0.u_state.u_sram_hi.u_macro
  lane1_channel u_lane1.u_state.u_sram_lo.u_macro u_lane1.u_state.u_sram_hi.u_macro
  lane2_channel u_lane2.u_state.u_sram_lo.u_macro u_lane2.u_state.u_sram_hi.u_macro
  lane3_channel u_lane3.u_state.u_sram_lo.u_macro u_lane3.u_state.u_sram_hi.u_macro
  fifo_channel u_out_fifo.u_sram_lo.u_macro u_out_fifo.u_sram_hi.u_macro
} {
  if {![dict exists $macros $lo_name] || ![dict exists $macros $hi_name]} {
    fail "no macros $lo_name and $hi_name for the $region region"
    continue
  }
  set lo [dict get $macros $lo_name]
  set hi [dict get $macros $hi_name]
  lappend regions $region [list [$lo xMax] [$lo yMin] [$hi xMin] [$lo yMax]]
}
proc region_of {x y} {
  foreach {name rect} $::regions {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

# island boxes, from the spares in the database
set boxes {}
dict for {index island} $islands {
  set box {}
  foreach kind [dict get $island cells] {
    set name [format spare_%02d_%s $index $kind]
    if {![dict exists $present $name]} {
      continue
    }
    set bbox [[dict get $present $name] getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                    [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set centre_region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$centre_region ne [dict get $island region]} {
    fail "island [format spare_%02d $index] is recorded in [dict get $island region], its centre lies in $centre_region"
  }
  lappend boxes {*}$box
}
if {[llength $boxes] == 0} {
  fail "no island is left in the database"
  finish
}

# reach from each standard cell's centre, and the cell areas
# The cells of the rest that stand 5 um or more from every macro are counted apart as well,
# since the macro edges hold port and hold buffers that no lattice square can serve closely.
set away_distance [expr {5.0 * $dbu}]
set macro_boxes [lmap box [dict values $macros] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
proc away_from_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1)) < $::away_distance} {
      return 0
    }
  }
  return 1
}
lappend region_names rest_away
foreach region [concat $region_names all] {
  set measured($region) 0
  set straight_sum($region) 0.0
  set manhattan_sum($region) 0.0
  set straight_max($region) -1
  set manhattan_max($region) -1
}
set excluded_masters [concat $filler_cells $tap_master]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master getName] in $excluded_masters} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $spare_pattern [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
  set straight inf
  set manhattan inf
  foreach {x0 y0 x1 y1} $boxes {
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0, $y0 - $y, $y - $y1)}]
    set straight [expr {min($straight, hypot($dx, $dy))}]
    set manhattan [expr {min($manhattan, $dx + $dy)}]
  }
  set cell_regions [list [region_of $x $y] all]
  if {[lindex $cell_regions 0] eq "rest" && [away_from_macros $x $y]} {
    lappend cell_regions rest_away
  }
  foreach region $cell_regions {
    incr measured($region)
    set straight_sum($region) [expr {$straight_sum($region) + $straight}]
    set manhattan_sum($region) [expr {$manhattan_sum($region) + $manhattan}]
    if {$straight > [lindex $straight_max($region) 0]} {
      set straight_max($region) [list $straight [$inst getName] $x $y]
    }
    if {$manhattan > [lindex $manhattan_max($region) 0]} {
      set manhattan_max($region) [list $manhattan [$inst getName] $x $y]
    }
  }
}
if {$measured(all) == 0} {
  fail "no standard cell to measure the reach from"
  finish
}

say ""
say "reach from a standard cell's centre to the nearest island's bounding box, um"
set row_format "%-14s %7s %9s %9s %15s %9s"
say [format $row_format region cells mean largest "Manhattan mean" largest]
foreach region [concat $region_names all] {
  if {$measured($region) == 0} {
    say [format $row_format $region 0 - - - -]
    continue
  }
  say [format $row_format $region $measured($region) [um [expr {$straight_sum($region) / $measured($region)}]] \
    [um [lindex $straight_max($region) 0]] [um [expr {$manhattan_sum($region) / $measured($region)}]] \
    [um [lindex $manhattan_max($region) 0]]]
}
foreach region $region_names {
  if {$measured($region) == 0} {
    continue
  }
  lassign $straight_max($region) distance name x y
  say "spares: largest straight-line distance in $region [um $distance] um, from $name at ([um $x], [um $y])"
  lassign $manhattan_max($region) distance name x y
  say "spares: largest Manhattan distance in $region [um $distance] um, from $name at ([um $x], [um $y])"
}

say ""
say [format "spares: spare area %.2f um2, %.2f%% of %.1f um2 of standard cells (taps and fillers left out)" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
finish
