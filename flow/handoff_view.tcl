# one corner per session, since with several corners loaded a timing view takes the slow
# corner's clock-to-output at the fast one and hides hold misses at the chip level
set corner [string tolower $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set out $::env(HANDOFF_DIR)

load_stage $results/6_final.odb 0
read_spef $out/$design.$corner.spef
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name ${design}_${grade}_${mode}_$corner $out/${design}_${grade}_$mode.$corner.lib
