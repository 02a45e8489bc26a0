set corners {ff}
set modes {shift}
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $results/5_1_tree.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_pass_cell {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_arrival {name edge} {
  get_property [get_pins $name] arrival_${edge}_rise
}

# scan inputs and the scan output reached from a net through buffers and inverters
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {[is_pass_cell $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# clock path of a leaf net, the driver pins from the leaf up to the domain's root mux
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan order: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    lappend path "[$inst getName]/[[$driver getMTerm] getName]"
    if {[regexp {^u_(core|cfg|trace)_clk_mux\.} [$inst getName] -> domain]} {
      return [list $domain $path]
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  error "scan order: clock net [$net getName] reaches no root mux"
}

# chains as stitched at placement
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  set net [$bterm getNet]
  set flops {}
  set head ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "scan order: chain $index has [llength $next] successors after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object feeding
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "scan order: chain $index ends on [$object getName]"
      }
      set port_buffer [[driver_of [$object getNet]] getInst]
      break
    }
    if {$head eq ""} {
      set head $feeding
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  dict set chains $index [dict create head $head tail [$port_buffer findITerm A] flops $flops]
}

# flops by domain, with their leaf nets and arrivals at the fast corner in shift
set setup_slack {}
set file [open $results/5_1_tree.setup.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set setup_slack {*}$line
  }
}
close $file

set leaf_paths {}
set domain_chains {}
foreach index [dict keys $chains] {
  set domains {}
  foreach inst [dict get $chains $index flops] {
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_paths [$leaf getName]]} {
      dict set leaf_paths [$leaf getName] [clock_path $leaf]
    }
    lassign [dict get $leaf_paths [$leaf getName]] domain path
    dict set domains $domain 1
    set flop($name,leaf) [$leaf getName]
    set flop($name,early) [pin_arrival $name/CLK min]
    set flop($name,late) [pin_arrival $name/CLK max]
    set flop($name,si) [location [$inst findITerm SI]]
    set flop($name,qn) [location [$inst findITerm QN]]
    set flop($name,setup) [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 0.0}]
  }
  if {[dict size $domains] != 1} {
    error "scan order: chain $index mixes domains [dict keys $domains]"
  }
  dict lappend domain_chains [lindex [dict keys $domains] 0] $index
}

# clock reconvergence credit at each tree pin
set credit {}
proc credit_at {pin} {
  if {![dict exists $::credit $pin]} {
    dict set ::credit $pin [expr {[pin_arrival $pin max] - [pin_arrival $pin min]}]
  }
  dict get $::credit $pin
}

# deepest pin shared by the clock paths of two leaf nets
proc common_pin {leaf_a leaf_b} {
  set key $leaf_a,$leaf_b
  if {[info exists ::common($key)]} {
    return $::common($key)
  }
  set path_a [lreverse [lindex [dict get $::leaf_paths $leaf_a] 1]]
  set path_b [lreverse [lindex [dict get $::leaf_paths $leaf_b] 1]]
  set shared ""
  foreach pin_a $path_a pin_b $path_b {
    if {$pin_a ne $pin_b} {
      break
    }
    set shared $pin_a
  }
  set ::common($key) $shared
  set ::common($leaf_b,$leaf_a) $shared
  return $shared
}

# hold slack of a hop from the clock arrivals, the credit and the hop length
# The offset holds clock to output, hold time and uncertainty. Its constant and its slope per
# micron of hop are fitted on the chains as stitched, so that the model follows the flow's timer.
proc hop_base {launch capture} {
  set pin [common_pin $::flop($launch,leaf) $::flop($capture,leaf)]
  expr {$::flop($launch,early) - $::flop($capture,late) + [credit_at $pin]}
}

set samples {}
dict for {index chain} $chains {
  set previous ""
  foreach inst [dict get $chain flops] {
    set name [$inst getName]
    if {$previous ne "" && [[$inst findITerm SI] getNet] eq [[[$block findInst $previous] findITerm QN] getNet]} {
      set slack [get_property [get_pins $name/SI] slack_min]
      set length [distance $flop($previous,qn) $flop($name,si)]
      lappend samples [list [expr {$slack - [hop_base $previous $name]}] $length $previous]
    }
    set previous $name
  }
}
set count [llength $samples]
if {$count < 100} {
  error "scan order: only $count direct hops to fit the hold model on"
}
set sum_y 0.0; set sum_x 0.0; set sum_xx 0.0; set sum_xy 0.0
foreach sample $samples {
  lassign $sample y x
  set sum_y [expr {$sum_y + $y}]
  set sum_x [expr {$sum_x + $x}]
  set sum_xx [expr {$sum_xx + $x * $x}]
  set sum_xy [expr {$sum_xy + $x * $y}]
}
set hold_slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
set hold_offset [expr {($sum_y - $hold_slope * $sum_x) / $count}]
set spread 0.0
foreach sample $samples {
  lassign $sample y x
  set spread [expr {$spread + ($y - $hold_offset - $hold_slope * $x) ** 2}]
}
set spread [expr {sqrt($spread / $count)}]
puts [format "scan order: hold model over %d hops, offset %.2f ps, %.3f ps/um, residual %.2f ps" \
  $count $hold_offset $hold_slope $spread]

# each flop's own offset, from the hop it launches as stitched, since its clock to output follows
# the functional load on its output
foreach name [array names flop *,leaf] {
  set flop([lindex [split $name ,] 0],offset) $hold_offset
}
foreach sample $samples {
  lassign $sample y x launch
  set flop($launch,offset) [expr {$y - $hold_slope * $x}]
}

proc hop_slack {launch capture} {
  expr {[hop_base $launch $capture] + $::flop($launch,offset)
        + $::hold_slope * [distance $::flop($launch,qn) $::flop($capture,si)]}
}

# a hop longer than the free length slows its flop's functional paths
proc length_allowed {launch length} {
  expr {$length <= $::scan_order_free_length
        || $::flop($launch,setup) - $::scan_order_setup_per_um * ($length - $::scan_order_free_length) >= $::scan_order_setup_reserve}
}

# one hop's cost inside a part: cells first, then length
proc edge_cost {launch capture} {
  if {![info exists ::edge($launch,$capture)]} {
    set length [distance $::flop($launch,qn) $::flop($capture,si)]
    set cost [expr {$::scan_order_cell_length * [hop_cells [hop_slack $launch $capture]] + $length}]
    if {![length_allowed $launch $length]} {
      set cost [expr {$cost + 1e6}]
    }
    set ::edge($launch,$capture) $cost
  }
  return $::edge($launch,$capture)
}

# walk through a part from its entry to its exit, nearest first, then single flops moved while the
# walk gets cheaper
proc walk_part {entry exit names} {
  set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names $entry] $exit]
  set walk [list $entry]
  set here $entry
  while {[llength $rest]} {
    set nearest ""
    set nearest_length 1e12
    foreach name $rest {
      set length [distance $::flop($here,qn) $::flop($name,si)]
      if {$length < $nearest_length} {
        set nearest $name
        set nearest_length $length
      }
    }
    lappend walk $nearest
    set rest [lsearch -all -inline -not -exact $rest $nearest]
    set here $nearest
  }
  if {$exit ne $entry} {
    lappend walk $exit
  }
  set count [llength $walk]
  for {set pass 0} {$pass < 3 && $count > 3} {incr pass} {
    set improved 0
    for {set from 1} {$from < $count - 1} {incr from} {
      set before [lindex $walk [expr {$from - 1}]]
      set moved [lindex $walk $from]
      set after [lindex $walk [expr {$from + 1}]]
      set gain [expr {[edge_cost $before $moved] + [edge_cost $moved $after] - [edge_cost $before $after]}]
      set shorter [lreplace $walk $from $from]
      set best_to -1
      set best_delta 0.0
      for {set to 1} {$to < $count - 1} {incr to} {
        set a [lindex $shorter [expr {$to - 1}]]
        set b [lindex $shorter $to]
        set delta [expr {[edge_cost $a $moved] + [edge_cost $moved $b] - [edge_cost $a $b] - $gain}]
        if {$delta < $best_delta - 1e-6} {
          set best_delta $delta
          set best_to $to
        }
      }
      if {$best_to >= 0} {
        set walk [linsert $shorter $best_to $moved]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return $walk
}

# cells a hop is expected to take
proc hop_cells {slack} {
  set short [expr {$::hold_margin + $::scan_order_guard - $slack}]
  expr {$short <= 0 ? 0 : int(ceil($short / $::scan_order_cell_delay))}
}

# port hops, fitted alike: scan_in launches at the mean arrival, scan_out is held against it
set in_sum 0.0
set out_sum 0.0
dict for {index chain} $chains {
  set first [[lindex [dict get $chain flops] 0] getName]
  set last [[lindex [dict get $chain flops] end] getName]
  set in_sum [expr {$in_sum + [get_property [get_pins $first/SI] slack_min] + $flop($first,late)}]
  set out_sum [expr {$out_sum + [get_property [get_ports scan_out\[$index\]] slack_min] - $flop($last,early)}]
}
set in_offset [expr {$in_sum / $scan_chain_count}]
set out_offset [expr {$out_sum / $scan_chain_count}]
puts [format "scan order: port hops fitted, scan_in slack %.1f ps less the first late arrival, scan_out %.1f ps plus the last early arrival" \
  $in_offset $out_offset]

# leaf parts of a chain, in the order of the chain
proc part_features {flops} {
  set late_min 1e9
  set early_max -1e9
  set x 0.0
  set y 0.0
  foreach name $flops {
    set late_min [expr {min($late_min, $::flop($name,late))}]
    set early_max [expr {max($early_max, $::flop($name,early) + $::flop($name,offset))}]
    set x [expr {$x + [lindex $::flop($name,si) 0]}]
    set y [expr {$y + [lindex $::flop($name,si) 1]}]
  }
  set count [llength $flops]
  list $late_min $early_max [list [expr {$x / $count}] [expr {$y / $count}]]
}

# cost of a part order: cells first, then the distance between part centres
proc order_cost {order} {
  upvar 1 parts parts
  set cells [hop_cells [expr {$::in_offset - $parts([lindex $order 0],late)}]]
  incr cells [hop_cells [expr {$::out_offset + $parts([lindex $order end],early) - $::hold_offset}]]
  set length 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    incr cells $parts($a,$b,cells)
    set length [expr {$length + $parts($a,$b,length)}]
  }
  expr {$::scan_order_cell_length * $cells + $length}
}

proc order_parts {count} {
  upvar 1 parts parts
  for {set a 0} {$a < $count} {incr a} {
    for {set b 0} {$b < $count} {incr b} {
      if {$a == $b} {
        continue
      }
      set pin [common_pin $parts($a,leaf) $parts($b,leaf)]
      set slack [expr {$parts($a,early) - $parts($b,late) + [credit_at $pin]}]
      set parts($a,$b,cells) [hop_cells $slack]
      set parts($a,$b,length) [distance $parts($a,centre) $parts($b,centre)]
    }
  }

  # latest first, from the first part at or below the domain's mean arrival
  set ranked {}
  for {set part 0} {$part < $count} {incr part} {
    lappend ranked [list $part $parts($part,late)]
  }
  set order [lmap entry [lsort -real -decreasing -index 1 $ranked] { lindex $entry 0 }]
  set start 0
  foreach part $order {
    if {$parts($part,late) <= $::domain_mean} {
      break
    }
    incr start
  }
  if {$start < [llength $order]} {
    set order [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
  }

  # moves of one part, or of a reversed run, while the cost falls
  set best [order_cost $order]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set from 0} {$from < $count} {incr from} {
      for {set to 0} {$to < $count} {incr to} {
        if {$from == $to} {
          continue
        }
        set part [lindex $order $from]
        set trial [linsert [lreplace $order $from $from] $to $part]
        set cost [order_cost $trial]
        if {$cost < $best - 1e-6} {
          set order $trial
          set best $cost
          set improved 1
        }
        if {$from < $to} {
          set trial [concat [lrange $order 0 [expr {$from - 1}]] [lreverse [lrange $order $from $to]] [lrange $order [expr {$to + 1}] end]]
          set cost [order_cost $trial]
          if {$cost < $best - 1e-6} {
            set order $trial
            set best $cost
            set improved 1
          }
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# tree order of the leaves below a pin, each level sorted left to right
proc tree_leaves {pin} {
  if {[dict exists $::leaf_of_pin $pin]} {
    return [list [dict get $::leaf_of_pin $pin]]
  }
  set below {}
  foreach child [dict get $::children $pin] {
    lappend below [list $child [dict get $::pin_x $child]]
  }
  set leaves {}
  foreach entry [lsort -real -index 1 $below] {
    lappend leaves {*}[tree_leaves [lindex $entry 0]]
  }
  return $leaves
}

set new_chains {}
set predicted_cells 0
dict for {domain indices} $domain_chains {
  # leaves of the domain and their tree
  set leaf_flops {}
  foreach index $indices {
    foreach inst [dict get $chains $index flops] {
      dict lappend leaf_flops $flop([$inst getName],leaf) [$inst getName]
    }
  }
  set children {}
  set leaf_of_pin {}
  set pin_x {}
  set pin_count {}
  set lates {}
  dict for {leaf names} $leaf_flops {
    set path [lindex [dict get $leaf_paths $leaf] 1]
    dict set leaf_of_pin [lindex $path 0] $leaf
    set x 0.0
    foreach name $names {
      set x [expr {$x + [lindex $flop($name,si) 0]}]
      lappend lates $flop($name,late)
    }
    foreach pin $path {
      dict incr pin_count $pin [llength $names]
      dict set pin_x $pin [expr {([dict exists $pin_x $pin] ? [dict get $pin_x $pin] : 0.0) + $x}]
    }
    foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
      if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
        dict lappend children $parent $child
      }
    }
  }
  dict for {pin x} $pin_x {
    dict set pin_x $pin [expr {$x / [dict get $pin_count $pin]}]
  }
  set domain_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set root [lindex [lindex [dict get $leaf_paths [lindex [dict keys $leaf_flops] 0]] 1] end]
  set leaves [tree_leaves $root]

  # flops in tree order, cut into the chains' lengths
  set sequence {}
  foreach leaf $leaves {
    set names [dict get $leaf_flops $leaf]
    lappend sequence {*}[lmap entry [lsort -real -index 1 [lmap name $names { list $name [lindex $flop($name,si) 0] }]] { lindex $entry 0 }]
  }
  set position 0
  set domain_cells 0
  foreach index $indices {
    set chain_length [llength [dict get $chains $index flops]]
    set members [lrange $sequence $position [expr {$position + $chain_length - 1}]]
    incr position $chain_length

    # leaf parts of this chain and their order
    array unset parts
    set part_flops {}
    foreach name $members {
      dict lappend part_flops $flop($name,leaf) $name
    }
    set part 0
    dict for {leaf names} $part_flops {
      lassign [part_features $names] parts($part,late) parts($part,early) parts($part,centre)
      set parts($part,leaf) $leaf
      set parts($part,flops) $names
      incr part
    }
    set order [order_parts $part]

    # entry and exit flops of each part, then a short walk inside it
    set chain {}
    set entry ""
    foreach current $order next [concat [lrange $order 1 end] {{}}] {
      set names $parts($current,flops)
      if {$entry eq ""} {
        set entry [lindex [lsort -real -index 1 [lmap name $names { list $name $flop($name,late) }]] 0 0]
      }
      set exits [expr {[llength $names] > 1 ? [lsearch -all -inline -not -exact $names $entry] : [list $entry]}]
      set best ""
      set best_cost 1e12
      if {$next eq ""} {
        foreach name $exits {
          set cost [expr {$::scan_order_cell_length * [hop_cells [expr {$out_offset + $flop($name,early)}]] - $flop($name,early)}]
          if {$cost < $best_cost} {
            set best [list $name ""]
            set best_cost $cost
          }
        }
      } else {
        foreach name $exits {
          foreach following $parts($next,flops) {
            set length [distance $flop($name,qn) $flop($following,si)]
            set cost [expr {$::scan_order_cell_length * [hop_cells [hop_slack $name $following]] + $length}]
            if {![length_allowed $name $length]} {
              set cost [expr {$cost + 1e6}]
            }
            if {$cost < $best_cost} {
              set best [list $name $following]
              set best_cost $cost
            }
          }
        }
      }
      lassign $best exit following
      set walk [walk_part $entry $exit $names]
      lappend chain {*}$walk
      set entry $following
    }
    if {[llength $chain] != $chain_length || [llength [lsort -unique $chain]] != $chain_length} {
      error "scan order: chain $index came out with [llength $chain] flops for $chain_length"
    }

    # expected cells of the new order
    set cells [hop_cells [expr {$in_offset - $flop([lindex $chain 0],late)}]]
    incr cells [hop_cells [expr {$out_offset + $flop([lindex $chain end],early)}]]
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      incr cells [hop_cells [hop_slack $a $b]]
    }
    incr domain_cells $cells
    dict set new_chains $index $chain
    puts [format "scan order: chain %d in %s, %d flops over %d leaf parts, %d cells expected, first and last flop %+.1f and %+.1f ps from the mean arrival" \
      $index $domain $chain_length [llength $order] $cells [expr {$flop([lindex $chain 0],late) - $domain_mean}] \
      [expr {$flop([lindex $chain end],late) - $domain_mean}]]
  }
  incr predicted_cells $domain_cells
  puts "scan order: $domain, [dict size $leaf_flops] leaf nets, [llength $indices] chains, mean arrival [format %.1f $domain_mean] ps, $domain_cells cells expected"
}
puts "scan order: $predicted_cells hold cells expected on the scan hops"

# reconnect
# Only flop to flop scan inputs move. Each chain keeps the net that its scan_in buffer drives and
# the scan_out buffer, whose input goes to the new last flop.
proc output_net {name} {
  set iterm [[$::block findInst $name] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${name}_scan_q]
    $iterm connect $net
  }
  return $net
}

set old_nets {}
dict for {index chain} $new_chains {
  foreach name $chain {
    set iterm [[$block findInst $name] findITerm SI]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set tail [dict get $chains $index tail]
  dict set old_nets [[$tail getNet] getName] 1
  $tail disconnect
}
dict for {index chain} $new_chains {
  set previous [dict get $chains $index head]
  foreach name $chain {
    [[$block findInst $name] findITerm SI] connect $previous
    set previous [output_net $name]
  }
  [dict get $chains $index tail] connect $previous
}

# buffers left driving nothing, which served only the old scan inputs
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads || $driver eq "" || ![is_pass_cell [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan order: $removed buffers removed that drove only old scan inputs"

# the new order as the flow's timer sees it
estimate_parasitics -placement
set kinds {leaf sibling further port_in port_out}
foreach kind $kinds {
  set error($kind) 0.0
  set hops($kind) 0
  set short($kind) 0
  set worst($kind) 1e9
}
set old_length 0.0
set new_length 0.0
dict for {index chain} $chains {
  set names [lmap inst [dict get $chain flops] { $inst getName }]
  foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
    set old_length [expr {$old_length + [distance $flop($a,qn) $flop($b,si)]}]
  }
}
proc count_hop {kind slack} {
  incr ::hops($kind)
  if {$slack < $::hold_margin} {
    incr ::short($kind)
  }
  set ::worst($kind) [expr {min($::worst($kind), $slack)}]
}
dict for {index chain} $new_chains {
  count_hop port_in [get_property [get_pins [lindex $chain 0]/SI] slack_min]
  count_hop port_out [get_property [get_ports scan_out\[$index\]] slack_min]
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    set new_length [expr {$new_length + [distance $flop($a,qn) $flop($b,si)]}]
    set slack [get_property [get_pins $b/SI] slack_min]
    if {$flop($a,leaf) eq $flop($b,leaf)} {
      set kind leaf
    } elseif {[lindex [dict get $leaf_paths $flop($a,leaf)] 1 1] eq [lindex [dict get $leaf_paths $flop($b,leaf)] 1 1]} {
      set kind sibling
    } else {
      set kind further
    }
    count_hop $kind $slack
    set error($kind) [expr {$error($kind) + abs($slack - [hop_slack $a $b])}]
  }
}
foreach kind $kinds {
  puts [format "scan order: %-8s hops %5d, below the %d ps margin %4d, worst %.1f ps, model off by %.1f ps on average" \
    $kind $hops($kind) $hold_margin $short($kind) $worst($kind) [expr {$hops($kind) ? $error($kind) / $hops($kind) : 0.0}]]
}
puts [format "scan order: flop to flop hop length %.0f um, %.0f um as stitched at placement" $new_length $old_length]

save_stage 5_2_scan
