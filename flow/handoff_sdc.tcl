set corner [string tolower $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set out $::env(HANDOFF_DIR)

load_stage $results/6_final.odb 0
read_spef $out/$design.$corner.spef

# The port budgets count from the mean clock arrival at this corner, so the parasitics are read
# before the constraints and every mode and corner gets a file of its own.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
write_sdc -digits 6 $out/${design}_$mode.$corner.sdc
