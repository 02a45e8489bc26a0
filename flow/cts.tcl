set corners {ss ff}
set modes {func shift}
source [file join [file dirname [info script]] load.tcl]
load_stage $results/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# core root mux at the corner pin
set core_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {double([$core_pin xMin]) / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
place_inst -name u_core_clk_mux.u_mux -location [list $root_x $root_y]
place_inst -name u_core_clk_mux.u_select_inv -location [list [expr {$root_x + 1.0}] $root_y]
detailed_placement

# placement buffered the scan clock as a signal, and the tree builder buffers it again as a clock
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set scan_clk_buffers {}
foreach iterm [$scan_clk_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend scan_clk_buffers [$inst getName]
  }
}
if {[llength $scan_clk_buffers]} {
  remove_buffers [get_cells $scan_clk_buffers]
}

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers,
# so they are taken off here and joined to the register tree once it is built.
set macro_loads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin has no clock"
    }
    lappend macro_loads [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}

build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew
report_cts -out_file $results/5_cts.tree.rpt

# macro clock pins, one buffer per macro and clock
# A macro clock pin loads its net like a hundred registers, so each macro gets a strong buffer of
# its own at its pins, driven from the level above the register leaves. The macros then arrive
# within the spread of their registers.
proc is_register {iterm} {
  regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]
}
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc leaf_parents {root} {
  set parents {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_tree_cell [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set below [$output getNet]
        set registers 0
        foreach load [$below getITerms] {
          if {[is_register $load]} {
            incr registers
          }
        }
        if {$registers} {
          dict set parents [$net getName] $net
        } else {
          lappend pending $below
        }
      }
    }
  }
  dict values $parents
}

set db [ord::get_db]
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set macro_groups {}
foreach load $macro_loads {
  lassign $load inst pin root_name
  dict lappend macro_groups [list [$inst getName] $root_name] $pin
}
set parent_cache {}
dict for {key pins} $macro_groups {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  if {![dict exists $parent_cache $root_name]} {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      error "cts: clock net $root_name is gone after the tree"
    }
    dict set parent_cache $root_name [leaf_parents $root]
  }
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict get $parent_cache $root_name] {
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no tree level above the leaves of $root_name for $inst_name"
  }
  set name [string map {. _} $inst_name]_[join $pins _]
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $macro_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name [join $pins /] buffered from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
detailed_placement

# cfg tree delayed to the core tree
# The delay stands between the cfg_clk port and its root mux, so that scan_clk in shift mode
# keeps the balance that the tree builder gave it.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk ss_func]
set mux_input [[$block findInst u_cfg_clk_mux.u_mux] findITerm B1]
for {set stage 0} {$stage < 40} {incr stage} {
  set cfg_mean [mean_clock_arrival cfg_clk ss_func]
  puts "cts: cfg_clk mean arrival [format %.1f $cfg_mean] ps against core_clk [format %.1f $core_mean] ps"
  if {$cfg_mean >= $core_mean - $cfg_balance_tolerance} {
    break
  }
  lassign [$mux_input getAvgXY] found x y
  insert_buffer -net [get_nets [[$mux_input getNet] getName]] -buffer_cell $cfg_delay_buffer \
    -buffer_name cfg_clk_delay_$stage -net_name cfg_clk_delay_$stage \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  estimate_parasitics -placement
}
detailed_placement

# trunk nets on the upper layers, every clock net that spans the trunk length or more
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  if {[expr {double([$box dx] + [$box dy]) / $dbu}] >= $trunk_min_length} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets]} {
  keep_on_layers [get_nets $trunk_nets] $trunk_layers
}
puts "cts: [llength $trunk_nets] trunk nets on $trunk_layers"

detailed_placement

# constraints again, with port budgets from the finished tree
read_constraints
estimate_parasitics -placement

foreach scene $scene_names {
  puts "cts: clocks at $scene"
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}

# setup slack at each scan flop's output, for the chain order to weigh its hop lengths against
set slack_file [open $results/5_1_tree.setup.txt w]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![regexp $spare_pattern [$inst getName]]} {
    set slack [get_property [get_pins [$inst getName]/QN] slack_max]
    puts $slack_file "[$inst getName] [expr {[string is double -strict $slack] ? [format %.1f $slack] : 1e6}]"
  }
}
close $slack_file

save_stage 5_1_tree
