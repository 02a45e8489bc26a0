set corners {ss}
set modes {func}
set started [clock seconds]

# inputs
# These are checked before the database is read, so a bad call fails at once.
proc fail {message} {
  puts "eco cost: FAIL $message"
  exit 1
}
foreach name {ECO_ODB ECO_SPEF ECO_REACH ECO_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set reach $::env(ECO_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
  fail "ECO_REACH must be a distance in um above 0, not '$reach'"
}
set sample_count [expr {[info exists ::env(ECO_SAMPLES)] ? $::env(ECO_SAMPLES) : 20}]
if {![string is integer -strict $sample_count] || $sample_count < 1} {
  fail "ECO_SAMPLES must be a whole number above 0, not '$sample_count'"
}
set odb_file $::env(ECO_ODB)
set spef_file $::env(ECO_SPEF)
if {![file isfile $spef_file]} {
  fail "no extraction at '$spef_file'"
}
if {![file isfile $odb_file]} {
  fail "no database at '$odb_file'"
}
# an extraction older than the database was not made from it
if {[file mtime $spef_file] < [file mtime $odb_file]} {
  fail "the extraction '$spef_file' is older than the database '$odb_file'"
}
set out $::env(ECO_OUT)
set reach_manhattan [expr {$reach * sqrt(2.0)}]

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack in ps of a path end, which must be a finite number
proc slack_ps {end what} {
  set seconds [$end slack]
  if {![string is double -strict $seconds] || abs($seconds) > 1e-6} {
    fail "unparsed slack '$seconds' for $what"
  }
  return [expr {$seconds * 1e12}]
}

proc endpoint_slack {pin} {
  set found [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $found] == 0} {
    fail "no setup path to [get_full_name $pin]"
  }
  return [slack_ps [lindex $found 0] [get_full_name $pin]]
}

# path group names, as the path group report gives them
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    switch -glob -- $name {
      sm*_ev_ready* { return out:event_ready }
      sm* { return in:event }
      m_axis_tready { return in:tready }
      m_axis_* { return out:stream }
      s_axil_* { return [expr {[get_property [get_ports $name] direction] eq "input" ? "in:axil" : "out:axil"}] }
      default { return port:$name }
    }
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set parts [split [regsub -all {\\} $inst {}] .]
  set top [regsub {^(u_lane|u_queue)\d+$} [lindex $parts 0] {\1*}]
  if {$top eq "u_lane*" && [llength $parts] > 2} {
    return $top.[lindex $parts 1]
  }
  if {[llength $parts] == 1} {
    return top
  }
  return $top
}
proc clock_of {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# sign-off extraction
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "cannot read the parasitic annotation report"
}
# A driver without extracted parasitics is allowed only where its net has no load or is off every
# timed path (constant nets), since a delay would otherwise come from no wire at all.
set unannotated_timed {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set driver [get_ports $name]
    set through [list -from $driver]
  } elseif {[llength [get_pins -quiet $name]] > 0} {
    set driver [get_pins $name]
    set through [list -through $driver]
  } else {
    fail "unannotated driver '$name' is not in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0 ||
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[llength [find_timing_paths -path_delay max {*}$through -group_path_count 1]] > 0} {
    lappend unannotated_timed $name
  }
}
if {[llength $unannotated_timed] > 0} {
  fail "[llength $unannotated_timed] drivers on timed paths have no extracted parasitics, first [lindex $unannotated_timed 0]"
}

# every setup endpoint on the extraction, worst first
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
if {[llength $ends] == 0} {
  fail "no setup endpoint found"
}
set endpoints {}
set slack_table [open $out.slacks.txt w]
puts $slack_table "# setup endpoints, grade $::env(WTE_GRADE), SS func, extraction $spef_file"
puts $slack_table [format "%-60s %9s  %-22s %-22s %-9s %s" endpoint slack_ps start end launch capture]
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set slack [slack_ps $end $name]
  set group [list [unit_of [get_property $end startpoint]] [unit_of $pin] \
    [clock_of [get_property $end startpoint_clock]] [clock_of [get_property $end endpoint_clock]]]
  lappend endpoints [list $name $slack $group]
  puts $slack_table [format "%-60s %9.1f  %-22s %-22s %-9s %s" $name $slack {*}$group]
}
close $slack_table
puts "eco cost: [llength $endpoints] setup endpoints on the extraction, worst [format %.1f [lindex $endpoints 0 1]] ps"

# sampled endpoints
# the worst flop data pins, since an ECO gate goes into the logic ahead of a register
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set data_pins [get_full_name $pin] 1
  }
}
set samples {}
foreach endpoint $endpoints {
  if {[dict exists $data_pins [lindex $endpoint 0]]} {
    lappend samples $endpoint
  }
  if {[llength $samples] == $sample_count} {
    break
  }
}
if {[llength $samples] < $sample_count} {
  fail "[llength $samples] flop data endpoints found, $sample_count asked for"
}

# placement estimate
# The new nets have no extraction, so before and after are both timed on the estimate of the later
# stages.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "[$iterm getName] has no shape to place by"
  }
  return [list $x $y]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  fail "net [$net getName] has no driver to place by"
}

# Manhattan offset of a given length from the endpoint, pointing away from the driver, kept inside the
# core by moving the share of an axis that would leave it onto the other axis
proc away_from {driver endpoint length} {
  set core [$::block getCoreArea]
  lassign $driver driver_x driver_y
  lassign $endpoint x y
  set dx [expr {$x - $driver_x}]
  set dy [expr {$y - $driver_y}]
  set step_x [expr {$dx != 0 ? ($dx > 0 ? 1 : -1) : ($x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1)}]
  set step_y [expr {$dy != 0 ? ($dy > 0 ? 1 : -1) : ($y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1)}]
  set share [expr {abs($dx) + abs($dy) > 0 ? double(abs($dx)) / (abs($dx) + abs($dy)) : 1.0}]
  set along_x [expr {$length * $share}]
  set along_y [expr {$length - $along_x}]
  set room_x [expr {$step_x > 0 ? [$core xMax] - $x : $x - [$core xMin]}]
  set room_y [expr {$step_y > 0 ? [$core yMax] - $y : $y - [$core yMin]}]
  if {$along_x > $room_x} {
    set along_y [expr {$along_y + $along_x - $room_x}]
    set along_x $room_x
  }
  if {$along_y > $room_y} {
    set along_x [expr {$along_x + $along_y - $room_y}]
    set along_y $room_y
  }
  # in a corner the rest turns back towards the driver
  if {$along_x > $room_x} {
    set step_x [expr {-$step_x}]
  }
  return [list [expr {round($x + $step_x * $along_x)}] [expr {round($y + $step_y * $along_y)}]]
}

proc manhattan_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

foreach name {eco_cost_spare eco_cost_tie} {
  if {[$block findInst $name] ne "NULL"} {
    fail "the database already holds an instance $name"
  }
}
foreach name {eco_cost_y eco_cost_high} {
  if {[$block findNet $name] ne "NULL"} {
    fail "the database already holds a net $name"
  }
}

# insertion at each sampled endpoint
# A NAND2 with its second input tied high goes between the net and the flop's data pin, once at the
# pin and once at the reach. Every edit is undone before the next endpoint.
set results {}
foreach sample $samples {
  lassign $sample name spef_slack
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set endpoint_at [pin_location $iterm]
  set driver_at [driver_location [$iterm getNet]]
  set before [endpoint_slack $pin]

  make_instance eco_cost_spare NAND2x1_ASAP7_75t_L
  make_instance eco_cost_tie TIEHIx1_ASAP7_75t_L
  make_net eco_cost_y
  make_net eco_cost_high
  disconnect_pin $net $pin
  connect_pin $net eco_cost_spare/A
  connect_pin eco_cost_y eco_cost_spare/Y
  connect_pin eco_cost_y $pin
  connect_pin eco_cost_high eco_cost_tie/H
  connect_pin eco_cost_high eco_cost_spare/B
  set spare [$block findInst eco_cost_spare]
  set tie [$block findInst eco_cost_tie]

  set slacks {}
  set wires {}
  foreach place [list $endpoint_at [away_from $driver_at $endpoint_at [expr {round($reach_manhattan * $dbu)}]]] {
    foreach inst [list $spare $tie] {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set found [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $found] == 0} {
      fail "no setup path to $name after the insertion"
    }
    set through [lmap step [[[lindex $found 0] path] pins] { get_full_name $step }]
    if {"eco_cost_spare/Y" ni $through} {
      fail "the worst path to $name does not pass the inserted gate"
    }
    lappend slacks [slack_ps [lindex $found 0] $name]
    lappend wires [manhattan_um $driver_at $place] [manhattan_um $place $endpoint_at]
  }
  lassign $slacks at_pin at_reach

  disconnect_pin eco_cost_y $pin
  disconnect_pin $net eco_cost_spare/A
  connect_pin $net $pin
  delete_instance eco_cost_spare
  delete_instance eco_cost_tie
  delete_net eco_cost_y
  delete_net eco_cost_high
  estimate_parasitics -placement
  set restored [endpoint_slack $pin]
  if {abs($restored - $before) > 0.05} {
    fail "$name has [format %.2f $restored] ps after the edit was undone, [format %.2f $before] ps before"
  }

  # The gate inverts, so the worst edge at the pin can change and the cost at the pin can come out
  # near zero or below. Only an unchanged slack means that the edit did not take.
  set cost_pin [expr {$before - $at_pin}]
  set cost_reach [expr {$before - $at_reach}]
  if {abs($cost_pin) < 0.01 || abs($cost_reach) < 0.01} {
    fail "the insertion at $name changed no slack (before [format %.2f $before], at the pin\
      [format %.2f $at_pin], at the reach [format %.2f $at_reach] ps)"
  }
  lappend results [list $name $spef_slack $before $at_reach $cost_reach $cost_pin $at_pin \
    [expr {$spef_slack - $cost_reach}] {*}[lrange $wires 2 3]]
}

# costs
proc column {rows index} {
  lmap row $rows { lindex $row $index }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set reach_costs [column $results 4]
set pin_costs [column $results 5]
set cost_max [tcl::mathfunc::max {*}$reach_costs]
set cost_mean [mean $reach_costs]
set pin_max [tcl::mathfunc::max {*}$pin_costs]
set pin_mean [mean $pin_costs]

set table [open $out.cost.txt w]
puts $table "# spare NAND2x1 inserted ahead of the $sample_count worst flop data pins, grade $::env(WTE_GRADE), SS func"
puts $table "# reach [format %.1f $reach] um straight, [format %.1f $reach_manhattan] um Manhattan each way;\
  estimates on the placement, slack on the extraction $spef_file"
set columns "%-60s %9s %9s %9s %9s %9s %9s %9s %9s %9s"
puts $table [format $columns endpoint spef_ps before_ps after_ps cost_ps pin_ps after_pin \
  spef_less in_um out_um]
foreach row $results {
  puts $table [format "%-60s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts $table [format "%-60s %9s %9s %9s %9.1f %9.1f" max "" "" "" $cost_max $pin_max]
puts $table [format "%-60s %9s %9s %9s %9.1f %9.1f" mean "" "" "" $cost_mean $pin_mean]
close $table

# endpoints without room for an inserted gate
set short {}
set by_group [dict create]
foreach endpoint $endpoints {
  lassign $endpoint name slack group
  if {$slack >= $cost_max} {
    break
  }
  lappend short $endpoint
  dict incr by_group $group
}
set list_file [open $out.endpoints.txt w]
puts $list_file "# setup endpoints below the largest insertion cost of [format %.1f $cost_max] ps,\
  grade $::env(WTE_GRADE), SS func, extraction $spef_file"
puts $list_file [format "%-60s %9s  %-22s %-22s %-9s %s" endpoint slack_ps start end launch capture]
foreach endpoint $short {
  lassign $endpoint name slack group
  puts $list_file [format "%-60s %9.1f  %-22s %-22s %-9s %s" $name $slack {*}$group]
}
close $list_file

# summary
puts [format "eco cost: reach %.1f um straight, %.1f um Manhattan each way" $reach $reach_manhattan]
puts [format "eco cost: spare NAND2 at the reach, max %.1f ps, mean %.1f ps over %d endpoints" \
  $cost_max $cost_mean $sample_count]
puts [format "eco cost: spare NAND2 at the pin, max %.1f ps, mean %.1f ps" $pin_max $pin_mean]
puts [format "eco cost: %d endpoints below %.1f ps on the extraction (%s)" [llength $short] $cost_max \
  $out.endpoints.txt]
set counts [lmap group [lsort [dict keys $by_group]] { list $group [dict get $by_group $group] }]
foreach item [lsort -integer -decreasing -index 1 $counts] {
  lassign $item group count
  puts [format "eco cost:   %-22s %-22s %-9s %-9s %5d" {*}$group $count]
}
puts "eco cost: [expr {[clock seconds] - $started}] s"
