# commands of the layout tool beyond OpenROAD's own, one proc each, so that the
# stage scripts keep to OpenROAD's commands

# clock trees with a bound on skew and a slew aim at the register pins
proc build_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_skew $max_skew -max_slew $max_slew -apply_ndr root_only
}

proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# padding only the ends that miss the margin
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc close_detailed_route {} {
  finish_route
}

proc repair_on_extraction {rules} {
  repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $rules]
}

# estimates that foretell the extraction
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# markers of the router's checker, counted from its report
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc wiring_faults {} {
  check_wiring
}

proc ring_nets {} {
  with_output_to_variable wiring {check_wiring -verbose}
  lmap {match name} [regexp -all -inline -line {^Loop (\S+) } $wiring] { set name }
}
