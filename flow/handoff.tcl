set corner [string tolower $::env(HANDOFF_CORNER)]
set corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set out $::env(HANDOFF_DIR)

load_stage $results/6_final.odb 0
source $platform_dir/setRC.tcl

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.$corner.spef
