source [file join [file dirname [info script]] settings.tcl]
set netlist $::env(NETLIST)
set sdc_func $::env(SDC_FUNC)
set results $::env(RESULTS_DIR)
set_thread_count $thread_count
source $::env(PNR_HOOKS)

# a stage that sets no corners works at the slow corner alone, in the functional mode
if {![info exists corners]} {
  set corners {ss}
}
if {![info exists modes]} {
  set modes {func}
}
set mode_sdc [dict create func $sdc_func]
if {[info exists ::env(SDC_SHIFT)]} {
  dict set mode_sdc shift $::env(SDC_SHIFT)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# standard cells first, since the first library sets the units
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

set scene_names {}
proc read_constraints {} {
  if {[llength $::corners] == 1 && $::modes eq "func"} {
    read_sdc $::sdc_func
    return
  }
  foreach mode $::modes {
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
  }
  foreach mode $::modes {
    foreach corner $::corners {
      if {"${corner}_$mode" ni $::scene_names} {
        define_scene ${corner}_$mode -mode $mode -liberty [corner_libs $corner]
        lappend ::scene_names ${corner}_$mode
      }
    }
  }
}

proc load_stage {odb {constraints 1}} {
  read_db $odb
  if {!$constraints} {
    return
  }
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# hold repair pads with the delay cells alone, which no other step may use, and only
# the ends that miss the margin, since padding the rest cost a thousand cells after global route
proc repair_hold {} {
  set_dont_use {BUF* INV*}
  unset_dont_use $::hold_cells
  repair_hold_missed $::hold_margin
  unset_dont_use {BUF* INV*}
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
