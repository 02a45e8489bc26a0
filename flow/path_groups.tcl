# failing setup endpoints by path group, at the slow corner in the functional mode
# A path group is the unit of the start and of the end (the lanes and queues counted together), with
# the launch and capture clocks. For each group: endpoints, worst and total negative slack, and the
# worst path in full. The speed grade comes from WTE_GRADE, as for the layout.
#   PATHS_ODB    database to time
#   PATHS_SPEF   parasitics to read (the sign-off extraction of a routed layout); without it the
#                placement estimate
#   PATHS_OUT    report prefix: PREFIX.groups.txt and PREFIX.paths.rpt
#   PATHS_SLACK  slack in ps below which an endpoint counts (default 0)
#   PATHS_TREE   1 when the clock tree is built (default 1)
set corners {ss}
set modes {func}
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built [expr {[info exists ::env(PATHS_TREE)] ? $::env(PATHS_TREE) : 1}]
load_stage $::env(PATHS_ODB)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set parasitics "extracted ($::env(PATHS_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set slack_limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]
set out $::env(PATHS_OUT)

# unit of a pin or port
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

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max [expr {$slack_limit + 0.0}]]
set groups [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set key [list [unit_of $start_pin] [unit_of $end_pin] \
    [clock_of [get_property $end startpoint_clock]] [clock_of [get_property $end endpoint_clock]]]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create count 0 wns 0.0 tns 0.0 from "" to ""]
  }
  set group [dict get $groups $key]
  dict incr group count
  dict set group tns [expr {[dict get $group tns] + min($slack, 0.0)}]
  if {$slack < [dict get $group wns] || [dict get $group from] eq ""} {
    dict set group wns $slack
    dict set group from [get_full_name $start_pin]
    dict set group to [get_full_name $end_pin]
  }
  dict set groups $key $group
}

set keys [lsort -command {apply {{a b} {
  expr {[dict get $::groups $a wns] < [dict get $::groups $b wns] ? -1 : 1}
}}} [dict keys $groups]]
set table [open $out.groups.txt w]
puts $table "# failing setup endpoints by path group, grade $::env(WTE_GRADE), SS func, $parasitics"
puts $table "# slack limit $slack_limit ps, database $::env(PATHS_ODB)"
puts $table [format "%-22s %-22s %-9s %-9s %6s %8s %10s" start end launch capture count wns_ps tns_ps]
set total 0
set total_tns 0.0
foreach key $keys {
  lassign $key start_unit end_unit launch capture
  set group [dict get $groups $key]
  puts $table [format "%-22s %-22s %-9s %-9s %6d %8.1f %10.1f" $start_unit $end_unit $launch $capture \
    [dict get $group count] [dict get $group wns] [dict get $group tns]]
  incr total [dict get $group count]
  set total_tns [expr {$total_tns + [dict get $group tns]}]
}
puts $table [format "total: %d endpoints in %d groups, TNS %.1f ps" $total [llength $keys] $total_tns]
close $table

set paths [open $out.paths.rpt w]
close $paths
foreach key $keys {
  set group [dict get $groups $key]
  set fd [open $out.paths.rpt a]
  puts $fd "\n### group: $key, [dict get $group count] endpoints, WNS [format %.1f [dict get $group wns]] ps"
  close $fd
  set from [dict get $group from]
  set to [dict get $group to]
  set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  report_checks -path_delay max -from $from_object -to $to_object -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out.paths.rpt
}
puts "path groups: [llength $keys] groups, $total endpoints, TNS [format %.1f $total_tns] ps ($out.groups.txt)"

# crossing bounds
# the worst path to each kind of synchronizer first stage and from the last flags, against the one
# set_max_delay bound of the constraints
set crossing_ends [dict create \
  pointers [get_pins {u_out_fifo.u_sync_wr_gray.sync_stage1*/D u_out_fifo.u_sync_rd_gray.sync_stage1*/D}] \
  indications [get_pins {u_out_fifo.u_sync_req.sync_stage1*/D u_out_fifo.u_sync_trace_req.sync_stage1*/D u_out_fifo.u_sync_ack.sync_stage1*/D}] \
  resets [get_pins {u_core_rst_sync.sync_stage1*/D u_cfg_rst_sync.sync_stage1*/D u_trace_rst_sync.sync_stage1*/D}]]
set bounds [open $out.crossings.txt w]
puts $bounds [format "%-11s %8s  %s" kind slack_ps path]
foreach kind {pointers indications resets last_flags} {
  if {$kind eq "last_flags"} {
    set found [find_timing_paths -path_delay max -from [get_cells {u_out_fifo.last_flags*}] -group_path_count 1]
  } else {
    set found [find_timing_paths -path_delay max -to [dict get $crossing_ends $kind] -group_path_count 1]
  }
  if {[llength $found] == 0} {
    error "path groups: no $kind path found"
  }
  set worst [lindex $found 0]
  puts $bounds [format "%-11s %8.1f  %s to %s" $kind [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $bounds
puts "path groups: crossing bounds in $out.crossings.txt"
