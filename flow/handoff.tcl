# one corner per session, since with several corners loaded a timing view takes the slow
# corner's clock-to-output at the fast one and hides hold misses at the chip level
set corner [string tolower $::env(HANDOFF_CORNER)]
set corners [list $corner]
set modes {func}
source [file join [file dirname [info script]] load.tcl]
set out $::env(HANDOFF_DIR)
file mkdir $out

load_stage $results/6_final.odb 0
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform_dir/setRC.tcl

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.$corner.spef
read_spef $out/$design.$corner.spef

# timing view
write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib

# views that do not depend on the corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}
