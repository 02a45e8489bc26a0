# the fast corner in the shift mode, with the placement estimate that hold repair sees
set corners {ff}
set modes {shift}
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
load_stage $::env(TRACE_ODB)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(TRACE_DIR)
file mkdir $out_dir

# the derates of the shift constraints, which the timer applies below the last common clock pin
set early_derate 0.95
set late_derate 1.05

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc master_of {inst} {
  [$inst getMaster] getName
}
# spares, by name
proc is_spare {inst} {
  regexp $::spare_pattern [$inst getName]
}
proc is_hold_cell {inst} {
  expr {![is_spare $inst] && ([string match HB* [master_of $inst]] || [string match hold* [$inst getName]])}
}
proc is_data_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]
}
proc is_scan_flop {inst} {
  string match SDF* [master_of $inst]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc plain {name} {
  string map {\\ ""} $name
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
proc port_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}
}
proc timing_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} {
    fail "no $property at [get_full_name $object]"
  }
  return $value
}

# clock path of a register, leaf first
# Each entry is a driver's output pin and whether that driver inverts. Clock gates pass CLK,
# the root muxes pass scan_clk on A1 in shift mode, and the walk ends at the scan_clk port.
set clock_paths {}
proc clock_path {net} {
  set key [$net getName]
  if {[dict exists $::clock_paths $key]} {
    return [dict get $::clock_paths $key]
  }
  set start $net
  set path {}
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[llength [$net getBTerms]]} {
      lappend path [list [[lindex [$net getBTerms] 0] getName] 0]
      dict set ::clock_paths $key $path
      return $path
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "clock net [$net getName] above [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^u_(core|cfg|trace)_clk_mux\.u_mux$} [$inst getName]]} {
      set input A1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input A
    } else {
      fail "clock path above [$start getName] passes [$inst getName] ($master)"
    }
    lappend path [list [pin_name $driver] [regexp {INV} $master]]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "clock input [$inst getName]/$input is open"
    }
  }
  fail "clock path above [$start getName] is longer than 60 drivers"
}
proc domain_of {path} {
  foreach entry $path {
    if {[regexp {^u_(core|cfg|trace)_clk_mux\.u_mux/} [lindex $entry 0] -> domain]} {
      return $domain
    }
  }
  return ""
}
proc leaf_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$flop getName]/CLK is open"
  }
  return $net
}

# scan inputs and scan outputs reached from a net through buffers, delay cells and inverters
proc successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_data_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# delay cells between an end's net and the driver that launches into it
proc hop_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $cells]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" $cells]
    }
    set inst [$driver getInst]
    if {![is_data_buffer $inst]} {
      return [list pin $driver $cells]
    }
    if {[is_hold_cell $inst]} {
      lappend cells [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $cells]
}

# chains
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      break
    }
    if {[is_spare $object]} {
      fail "chain $chain holds spare flop [$object getName]"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName]"
    }
    if {[llength $flops] > 100000} {
      fail "chain $chain loops"
    }
  }
  if {![llength $flops]} {
    fail "chain $chain holds no flop"
  }
  dict set chains $chain $flops
}

# hops in chain order
# Every hop is kept for the summary, and the table lists the port hops and those with a delay cell.
# A port hop's outside end has no clock pin, so its clock columns stay empty.
set hops {}
set hop_cells_all {}
dict for {chain flops} $chains {
  set launch [$block findBTerm scan_in\[$chain\]]
  set count [llength $flops]
  for {set index 0} {$index <= $count} {incr index} {
    if {$index < $count} {
      set capture [lindex $flops $index]
      set end_net [[$capture findITerm SI] getNet]
    } else {
      set capture [$block findBTerm scan_out\[$chain\]]
      set end_net [$capture getNet]
    }
    lassign [hop_cells $end_net] start_kind start cells
    if {$index == 0} {
      if {$start_kind ne "port" || [$start getName] ne [$launch getName]} {
        fail "chain $chain: the first scan input is not launched from [$launch getName]"
      }
    } elseif {$start_kind ne "pin" || [$start getInst] ne $launch || [[$start getMTerm] getName] ne "QN"} {
      fail "chain $chain: hop into [$capture getName] is not launched from [$launch getName]/QN"
    }
    set hop [dict create chain $chain index $index cells $cells]
    if {$index == 0} {
      dict set hop kind "port in"
      dict set hop launch [$launch getName]
      dict set hop launch_xy [port_xy $launch]
    } else {
      dict set hop launch [$launch getName]
      dict set hop launch_xy [pin_xy [$launch findITerm QN]]
      dict set hop launch_clock [leaf_net $launch]
    }
    if {$index == $count} {
      dict set hop kind "port out"
      dict set hop capture [$capture getName]
      dict set hop end_pin [get_ports [$capture getName]]
      dict set hop capture_xy [port_xy $capture]
    } else {
      dict set hop capture [$capture getName]
      dict set hop end_pin [get_pins [$capture getName]/SI]
      dict set hop capture_xy [pin_xy [$capture findITerm SI]]
      dict set hop capture_clock [leaf_net $capture]
    }
    foreach cell $cells {
      if {[dict exists $hop_cells_all $cell]} {
        fail "delay cell $cell sits on two hops"
      }
      dict set hop_cells_all $cell 1
    }
    lappend hops $hop
    set launch $capture
  }
}

# scan-shift delay cells as the hold report classes them, for a cross-check
# the report follows buffers and delay cells only, to an SI pin and to no macro pin
set class_cells {}
set spare_cells 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    incr spare_cells
    continue
  }
  if {![is_hold_cell $inst]} {
    continue
  }
  set pending [list $inst]
  set reaches_si 0
  set reaches_macro 0
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(HB|BUF)} [master_of $load]]} {
        lappend pending $load
      } elseif {[[$load getMaster] isBlock]} {
        set reaches_macro 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set reaches_si 1
      }
    }
  }
  if {$reaches_si && !$reaches_macro} {
    dict set class_cells [$inst getName] 1
  }
}
if {![dict size $hop_cells_all]} {
  fail "no delay cell on any scan hop"
}
set off_hops [lmap cell [dict keys $class_cells] { if {[dict exists $hop_cells_all $cell]} continue; set cell }]
puts "trace: [dict size $class_cells] scan-shift delay cells by the report's class, [dict size $hop_cells_all] on chain hops, [llength $off_hops] of the class on no hop"
puts "trace: $spare_cells spare cells left out"

# clock columns
set index 0
foreach hop $hops {
  set capture_late ""
  set launch_early ""
  set common ""
  set credit ""
  set loss ""
  if {[dict exists $hop launch_clock]} {
    set launch_path [clock_path [dict get $hop launch_clock]]
    set launch_early [timing_value [get_pins [dict get $hop launch]/CLK] arrival_min_rise]
  }
  if {[dict exists $hop capture_clock]} {
    set capture_path [clock_path [dict get $hop capture_clock]]
    set capture_late [timing_value [get_pins [dict get $hop capture]/CLK] arrival_max_rise]
  }
  if {[dict exists $hop launch_clock] && [dict exists $hop capture_clock]} {
    set launch_root [lreverse $launch_path]
    set capture_root [lreverse $capture_path]
    set depth 0
    while {$depth < [llength $launch_root] && $depth < [llength $capture_root]
           && [lindex $launch_root $depth 0] eq [lindex $capture_root $depth 0]} {
      incr depth
    }
    if {$depth == 0} {
      fail "no common clock pin for [dict get $hop launch] and [dict get $hop capture]"
    }
    set common [lindex $launch_root [expr {$depth - 1}] 0]

    # the edge at the common pin is a fall where an odd number of inverters lies below it
    set inversions 0
    foreach entry [lrange $capture_root $depth end] {
      incr inversions [lindex $entry 1]
    }
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set common_object [expr {[string match */* $common] ? [get_pins $common] : [get_ports $common]}]
    set common_late [timing_value $common_object arrival_max_$edge]
    set common_early [timing_value $common_object arrival_min_$edge]
    set credit [expr {$common_late - $common_early}]
    set loss [expr {($capture_late - $common_late) * (1.0 - 1.0 / $late_derate)
                    + ($launch_early - $common_early) * (1.0 / $early_derate - 1.0)}]

    set launch_domain [domain_of $launch_path]
    set capture_domain [domain_of $capture_path]
    if {$launch_domain ne $capture_domain} {
      dict set hop kind "other domain"
    } elseif {[dict get $hop launch_clock] eq [dict get $hop capture_clock]} {
      dict set hop kind "same leaf"
    } elseif {$depth == [llength $launch_root] - 1 && $depth == [llength $capture_root] - 1} {
      dict set hop kind "sibling"
    } else {
      dict set hop kind "cousin"
    }
  }
  dict set hop common $common
  dict set hop capture_late $capture_late
  dict set hop launch_early $launch_early
  dict set hop credit $credit
  dict set hop loss $loss
  dict set hop length [distance [dict get $hop launch_xy] [dict get $hop capture_xy]]
  dict set hop after [timing_value [dict get $hop end_pin] slack_min]
  lset hops $index $hop
  incr index
}

# every scan input's slack as placed, for the comparison with sign-off
set placed_slack {}
foreach hop $hops {
  if {[dict get $hop kind] ne "port out"} {
    set pin [plain [dict get $hop capture]]/SI
    dict set placed_slack $pin [dict get $hop after]
    dict set placed_launch $pin [plain [dict get $hop launch]][expr {[dict get $hop kind] eq "port in" ? "" : "/QN"}]
  }
}

# slack before repair
# The hops' delay cells come out all at once. Each one sits on a single hop, so a hop's slack
# then reads as if its own cells had never been placed.
set removed [dict keys $hop_cells_all]
set instances_before [llength [$block getInsts]]
remove_buffers [get_cells $removed]
set left [lmap cell $removed { if {[$block findInst $cell] eq "NULL"} continue; set cell }]
if {[llength $left]} {
  fail "[llength $left] delay cells stayed after removal, [lindex $left 0] first"
}
if {$instances_before - [llength [$block getInsts]] != [llength $removed]} {
  fail "removal took [expr {$instances_before - [llength [$block getInsts]]}] cells, not the [llength $removed] of the hops"
}
estimate_parasitics -placement
set index 0
foreach hop $hops {
  if {[dict get $hop kind] eq "port out"} {
    set end_pin [get_ports [dict get $hop capture]]
  } else {
    set end_pin [get_pins [dict get $hop capture]/SI]
  }
  lset hops $index [dict replace $hop before [timing_value $end_pin slack_min]]
  incr index
}

# aligned text tables
proc write_table {path header rows} {
  set widths [lmap word $header { string length $word }]
  foreach row $rows {
    set column 0
    foreach word $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $word])}]
      incr column
    }
  }
  set file [open $path w]
  foreach row [concat [list $header] $rows] {
    set words {}
    foreach word $row width $widths {
      lappend words [format "%-*s" $width $word]
    }
    puts $file [string trimright [join $words "  "]]
  }
  close $file
}
proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
proc or_dash {value} {
  expr {$value eq "" ? "-" : $value}
}

set rows {}
set all_rows {}
foreach hop $hops {
  set row [list [dict get $hop chain] [dict get $hop kind] [plain [dict get $hop launch]] [plain [dict get $hop capture]] \
    [llength [dict get $hop cells]] \
    [expr {[dict exists $hop launch_clock] ? [[dict get $hop launch_clock] getName] : "-"}] \
    [expr {[dict exists $hop capture_clock] ? [[dict get $hop capture_clock] getName] : "-"}] \
    [or_dash [plain [dict get $hop common]]] [ps [dict get $hop capture_late]] [ps [dict get $hop launch_early]] \
    [ps [dict get $hop credit]] [ps [dict get $hop loss]] [format %.1f [dict get $hop length]] \
    [ps [dict get $hop before]] [ps [dict get $hop after]]]
  lappend all_rows $row
  if {[llength [dict get $hop cells]] || [string match port* [dict get $hop kind]]} {
    lappend rows $row
  }
}
set header {chain kind launch capture cells launch_leaf capture_leaf common_pin
            capture_late_ps launch_early_ps credit_ps derate_loss_ps length_um before_ps after_ps}
write_table $out_dir/hops.txt $header $rows
write_table $out_dir/hops_all.txt $header $all_rows
puts "trace: [dict size $hop_cells_all] delay cells on [llength [lsearch -all -not [lmap hop $hops { llength [dict get $hop cells] }] 0]] of [llength $hops] hops, table in $out_dir/hops.txt"

# summary by kind
set kinds {"same leaf" "sibling" "cousin" "port in" "port out" "other domain"}
set margin $hold_margin
set rows {}
foreach kind $kinds {
  set all 0
  set padded 0
  set cells 0
  set below 0
  set above 0
  set padded_below 0
  set sum 0.0
  set worst ""
  set loss_sum 0.0
  set loss_count 0
  foreach hop $hops {
    if {[dict get $hop kind] ne $kind} {
      continue
    }
    incr all
    set count [llength [dict get $hop cells]]
    incr cells $count
    set before [dict get $hop before]
    set sum [expr {$sum + $before}]
    if {$worst eq "" || $before < $worst} {
      set worst $before
    }
    if {$before < $margin} {
      incr below
    } else {
      incr above
    }
    if {$count} {
      incr padded
      if {$before < $margin} {
        incr padded_below
      }
    }
    if {[dict get $hop loss] ne ""} {
      set loss_sum [expr {$loss_sum + [dict get $hop loss]}]
      incr loss_count
    }
  }
  lappend rows [list $kind $all $padded $cells $below $above \
    [expr {$all ? [format %.1f [expr {$sum / $all}]] : "-"}] [ps $worst] \
    [expr {$loss_count ? [format %.1f [expr {$loss_sum / $loss_count}]] : "-"}]]
  dict set kind_counts $kind [list $all $padded $cells $below]
}
write_table $out_dir/summary.txt \
  [list kind hops padded cells below_${margin}ps at_or_above mean_before_ps min_before_ps mean_loss_ps] $rows
set file [open $out_dir/summary.txt]
foreach line [split [string trimright [read $file]] \n] {
  puts "trace: $line"
}
close $file

# chains and leaf nets
set rows {}
set domains {}
set domain_chains {}
dict for {chain flops} $chains {
  set domain [domain_of [clock_path [leaf_net [lindex $flops 0]]]]
  set leaves {}
  set crossings 0
  set previous ""
  foreach flop $flops {
    set leaf [[leaf_net $flop] getName]
    if {[domain_of [clock_path [leaf_net $flop]]] ne $domain} {
      puts "trace: chain $chain holds [$flop getName] of another domain"
    }
    dict set leaves $leaf 1
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
    dict set domains $domain leaves $leaf 1
  }
  set before [expr {[dict exists $domains $domain flops] ? [dict get $domains $domain flops] : 0}]
  dict set domains $domain flops [expr {$before + [llength $flops]}]
  dict lappend domain_chains $domain $chain
  lappend rows [list $chain $domain [llength $flops] [dict size $leaves] $crossings]
}
write_table $out_dir/chains.txt {chain domain flops leaf_nets crossings} $rows
set total_crossings [tcl::mathop::+ {*}[lmap row $rows { lindex $row 4 }]]

set rows {}
set best 0
set worst 0
dict for {domain figures} $domains {
  set leaves [dict size [dict get $figures leaves]]
  set count [llength [dict get $domain_chains $domain]]
  lappend rows [list $domain [dict get $figures flops] $count $leaves [expr {$leaves - $count}] [expr {$leaves - 1}]]
  incr best [expr {$leaves - $count}]
  incr worst [expr {$leaves - 1}]
}
set port_hops [expr {2 * [dict size $chains]}]
write_table $out_dir/domains.txt {domain flops chains leaf_nets crossings_best crossings_worst} $rows
set file [open $out_dir/domains.txt a]
puts $file ""
puts $file "crossings in the 2.0 order: $total_crossings"
puts $file "crossings with each leaf consecutive: $best at best, $worst at worst, plus $port_hops port hops"
close $file
puts "trace: crossings $total_crossings in this order, $best to $worst with each leaf consecutive, $port_hops port hops"

# expected cells for that order
# Hops within a leaf take cells at this layout's same-leaf rate, and crossings at its sibling rate at
# best and its cousin rate at worst. The port hops keep the cells they hold here.
proc cells_per_hop {kind} {
  lassign [dict get $::kind_counts $kind] all padded cells
  expr {$all ? double($cells) / $all : 0.0}
}
set flop_hops [expr {[llength $hops] - $port_hops}]
set port_cells [expr {[lindex [dict get $kind_counts "port in"] 2] + [lindex [dict get $kind_counts "port out"] 2]}]
set expected_best [expr {($flop_hops - $best) * [cells_per_hop "same leaf"] + $best * [cells_per_hop sibling] + $port_cells}]
set expected_worst [expr {($flop_hops - $worst) * [cells_per_hop "same leaf"] + $worst * [cells_per_hop cousin] + $port_cells}]
set file [open $out_dir/domains.txt a]
puts $file [format "expected scan-shift cells for that order: %.0f at best, %.0f at worst, %d of them on port hops" \
  $expected_best $expected_worst $port_cells]
close $file
puts [format "trace: expected scan-shift cells with each leaf consecutive %.0f to %.0f, %d on port hops, against %d here" \
  $expected_best $expected_worst $port_cells [dict size $hop_cells_all]]

# flow against sign-off on the scan inputs
if {![info exists ::env(TRACE_SIGNOFF)] || $::env(TRACE_SIGNOFF) eq ""} {
  puts "trace: no sign-off timing given, scan inputs not compared"
  exit 0
}
if {![file readable $::env(TRACE_SIGNOFF)]} {
  fail "sign-off timing $::env(TRACE_SIGNOFF) cannot be read"
}
# sign-off lists every hold endpoint with its slack in ns and its start point
set signoff_slack {}
set signoff_start {}
set file [open $::env(TRACE_SIGNOFF)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {slack min hold}} {
    continue
  }
  lassign [lrange $fields 4 6] slack pin start
  if {![string is double -strict $slack]} {
    fail "sign-off slack line cannot be read: $line"
  }
  dict set signoff_slack $pin [expr {1000.0 * $slack}]
  dict set signoff_start $pin $start
}
close $file
if {![dict size $signoff_slack]} {
  fail "sign-off timing $::env(TRACE_SIGNOFF) holds no hold slack"
}
set rows {}
set missing 0
set other_start 0
dict for {pin flow} $placed_slack {
  if {![dict exists $signoff_slack $pin]} {
    incr missing
    continue
  }
  if {[dict get $signoff_start $pin] ne [dict get $placed_launch $pin]} {
    incr other_start
  }
  set signoff [dict get $signoff_slack $pin]
  lappend rows [list $pin [format %.1f $flow] [format %.1f $signoff] [format %.1f [expr {$flow - $signoff}]] \
    [dict get $signoff_start $pin]]
}
if {$missing} {
  fail "$missing scan inputs have no hold slack in sign-off's timing"
}
set rows [lsort -real -decreasing -index 3 $rows]
write_table $out_dir/signoff.txt {scan_input flow_ps signoff_ps flow_minus_signoff_ps signoff_start} $rows

# the scan_in hops apart, since their input delay hangs on a mean arrival that each timer takes on its own
foreach group {flop port} {
  set differences {}
  foreach row $rows {
    if {[string match scan_in* [lindex $row 4]] == ($group eq "port")} {
      lappend differences [lindex $row 3]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  puts [format "trace: %d scan inputs launched from a %s, flow minus sign-off FF hold slack min %.1f mean %.1f max %.1f ps" \
    [llength $differences] [expr {$group eq "port" ? "port" : "flop"}] [lindex $differences end] $mean [lindex $differences 0]]
}
set signoff_low 0
foreach row $rows {
  lassign $row pin flow signoff
  if {$flow >= $margin && $signoff < $margin} {
    incr signoff_low
  }
}
puts "trace: $other_start scan inputs whose sign-off start point is not the chain's launch"
puts "trace: $signoff_low scan inputs at or above ${margin} ps in the flow and below it in sign-off"
foreach row [lrange $rows 0 9] {
  lassign $row pin flow signoff difference start
  puts "trace: worst $pin flow $flow sign-off $signoff difference $difference from $start"
}
