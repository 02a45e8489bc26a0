set corner [string tolower $::env(HANDOFF_CORNER)]
set corners [list $corner]
source [file join [file dirname [info script]] load.tcl]

load_stage $results/6_final.odb 0
read_spef $::env(TIMING_SPEF)
if {$::env(TIMING_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)

# worst path of every endpoint, so that two sets of constraints compare line by line
set prefix $::env(TIMING_OUT)
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $prefix.hold.rpt
report_worst_slack -max -digits 3 > $prefix.worst.rpt
report_worst_slack -min -digits 3 >> $prefix.worst.rpt
