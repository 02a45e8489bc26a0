set corners {ss ff}
set modes {func shift}
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rc_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
use_extraction_rules $rc_rules

# registers by their RTL names
# Synthesis appends a suffix for the kind of flop after a dollar sign, so a name is matched up
# to it. The patch reads each register's inverted output, the only one the kit's flops have.
set register_index [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend register_index [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::register_index $name] || [llength [dict get $::register_index $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $::register_index $name] 0]
}

proc inverted_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no inverted output in use"
  }
  return [$iterm getNet]
}

# start state
# Every cell of 1.0 is locked, so that legalization moves only the new gates.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set start_insts [dict size $start_status]
global_route -start_incremental

# new gates
set new_insts {}
set changed_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed_nets $net
  return $net
}

# pins: a list of pin name and net, the output last
# a gate is named after its output net, with a suffix, since a netlist reader refuses a cell
# and a net of one name
proc add_gate {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_gate]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    if {$net ni $::changed_nets} {
      lappend ::changed_nets $net
    }
  }
  lappend ::new_insts $inst
  return $inst
}

proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc place_near {inst insts} {
  lassign [center_of $insts] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# STATUS read select
# ar_word_q holds word 2, the read is held and the cfg side is out of reset. Each input is an
# inverted register output, so word bit 1, the hold and the reset come in through a NOR.
set word_regs [lmap bit {0 1 2 3 4 5 6 7 8 9} { register "u_csr.ar_word_q\[$bit\]" }]
set word_n [lmap inst $word_regs { inverted_output $inst }]
set held_reg [register u_csr.ar_held_q]
set reset_reg [register u_cfg_rst_sync.sync_stage2]
set select_regs [concat $word_regs [list $held_reg $reset_reg]]

set low_zero [new_net eco1_status_word_low_zero]
set high_zero [new_net eco1_status_word_high_zero]
set word_held [new_net eco1_status_word1_held]
set status_select [new_net eco1_status_select]
set gate [add_gate AND4x1_ASAP7_75t_L eco1_status_word_low \
  [list A [lindex $word_n 0] B [lindex $word_n 2] C [lindex $word_n 3] D [lindex $word_n 4] Y $low_zero]]
place_near $gate [lmap i {0 2 3 4} { lindex $word_regs $i }]
set gate [add_gate AND5x1_ASAP7_75t_L eco1_status_word_high \
  [list A [lindex $word_n 5] B [lindex $word_n 6] C [lindex $word_n 7] D [lindex $word_n 8] E [lindex $word_n 9] Y $high_zero]]
place_near $gate [lrange $word_regs 5 9]
set gate [add_gate NOR3x1_ASAP7_75t_L eco1_status_word1_held \
  [list A [lindex $word_n 1] B [inverted_output $held_reg] C [inverted_output $reset_reg] Y $word_held]]
place_near $gate [list [lindex $word_regs 1] $held_reg $reset_reg]
set select_gate [add_gate AND3x1_ASAP7_75t_L eco1_status_select \
  [list A $low_zero B $high_zero C $word_held Y $status_select]]
place_near $select_gate $select_regs

# drop flags
# A counter bit's inverted output is 1 while the bit is 0, so an AND tree finds the counter at
# zero and a NAND gives the flag. The flag and the select are ORed into the read-data flop's D.
set flag_gates {}
for {set sm 0} {$sm < 4} {incr sm} {
  set counter_regs {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend counter_regs [register "u_counters.drops_q\[$sm\]\[$bit\]"]
  }

  set group_nets {}
  set group_gates {}
  for {set group 0} {$group < 12} {incr group} {
    set regs [lrange $counter_regs [expr {$group * 4}] [expr {$group * 4 + 3}]]
    set net [new_net eco1_sm${sm}_drops_zero_$group]
    set pins {}
    foreach pin {A B C D} inst $regs {
      lappend pins $pin [inverted_output $inst]
    }
    set gate [add_gate AND4x1_ASAP7_75t_L eco1_sm${sm}_drops_zero_$group [concat $pins [list Y $net]]]
    place_near $gate $regs
    lappend group_nets $net
    lappend group_gates $gate
  }

  set third_nets {}
  set third_gates {}
  for {set third 0} {$third < 3} {incr third} {
    set inputs [lrange $group_nets [expr {$third * 4}] [expr {$third * 4 + 3}]]
    set net [new_net eco1_sm${sm}_drops_zero_third_$third]
    set gate [add_gate AND4x1_ASAP7_75t_L eco1_sm${sm}_drops_zero_third_$third \
      [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $net]]
    place_near $gate [lrange $group_gates [expr {$third * 4}] [expr {$third * 4 + 3}]]
    lappend third_nets $net
    lappend third_gates $gate
  }

  set flag [new_net eco1_sm${sm}_dropped]
  set flag_gate [add_gate NAND3x1_ASAP7_75t_L eco1_sm${sm}_dropped \
    [list A [lindex $third_nets 0] B [lindex $third_nets 1] C [lindex $third_nets 2] Y $flag]]
  place_near $flag_gate $third_gates

  set data_reg [register "u_csr.rdata_q\[[expr {4 + $sm}]\]"]
  set data_pin [$data_reg findITerm D]
  set old_data [$data_pin getNet]
  $data_pin disconnect
  set new_data [new_net eco1_sm${sm}_status_data]
  $data_pin connect $new_data
  set gate [add_gate AO21x1_ASAP7_75t_L eco1_sm${sm}_status_data \
    [list A1 $flag A2 $status_select B $old_data Y $new_data]]
  place_near $gate [list $data_reg]
  lappend flag_gates $flag_gate
}
puts "eco: [llength $new_insts] gates added, [llength $changed_nets] nets changed"

# legalization
# Fillers give way only around the new gates, and every other cell stays locked.
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend fillers_by_row [[$inst getBBox] yMin] $inst
  }
}
set clear_x [expr {int(3.0 * $dbu)}]
set clear_y [expr {int(0.81 * $dbu)}]
set removed_fillers 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $clear_x}]
  set x_high [expr {[$box xMax] + $clear_x}]
  set y_low [expr {[$box yMin] - $clear_y}]
  set y_high [expr {[$box yMax] + $clear_y}]
  dict for {row fillers} $fillers_by_row {
    if {$row < $y_low - $clear_y || $row > $y_high} {
      continue
    }
    set kept {}
    foreach filler $fillers {
      set fbox [$filler getBBox]
      if {[$fbox xMax] > $x_low && [$fbox xMin] < $x_high && [$fbox yMax] > $y_low && [$fbox yMin] < $y_high} {
        odb::dbInst_destroy $filler
        incr removed_fillers
      } else {
        lappend kept $filler
      }
    }
    dict set fillers_by_row $row $kept
  }
}
puts "eco: $removed_fillers fillers removed around the new gates"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# routing of the changed nets
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/6_route.drc.rpt -verbose 1
close_detailed_route
puts "eco: router violations [router_violations $results/6_route.drc.rpt]"
write_verilog $results/6_final.v

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
extract_for_timing $rc_rules

set wiring_faults [wiring_faults]
set antenna_count [check_antennas -report_file $results/6_route.antenna.rpt]
puts "eco: wiring faults $wiring_faults, antenna violations $antenna_count, router violations [router_violations $results/6_route.drc.rpt]"

foreach scene $scene_names {
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] { $path slack }]
    set worst [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]] : "none"}]
    puts "eco: worst $delay slack at $scene $worst ps"
  }
}
for {set sm 0} {$sm < 4} {incr sm} {
  set flag [get_nets eco1_sm${sm}_dropped]
  foreach scene $scene_names {
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -through $flag -path_delay $delay -scenes $scene] { $path slack }]
      set worst [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]] : "none"}]
      puts "eco: sm$sm flag, worst $delay slack at $scene $worst ps"
    }
  }
}

save_stage 6_final
if {$wiring_faults > 0 || $antenna_count > 0 || [router_violations $results/6_route.drc.rpt] > 0} {
  error "eco: the routed layout is not clean"
}
