set corners {ss tt ff}
set modes {func shift}
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
load_stage $::env(CHECK_ODB)

set max_insertion 350.0
set max_skew 80.0
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

proc check_clock {scene name early late skew} {
  puts [format "clock: %-9s %-9s insertion %6.1f to %6.1f ps, skew %5.1f ps" $scene $name $early $late $skew]
  if {$late > $::max_insertion} {
    fail "$scene $name insertion [format %.1f $late] ps is over $::max_insertion ps"
  }
  if {$skew > $::max_skew} {
    fail "$scene $name skew [format %.1f $skew] ps is over $::max_skew ps"
  }
}

# insertion and skew over the register and macro clock pins, rising edges, with the early and late derates
foreach mode $modes {
  foreach corner $corners {
    set scene ${corner}_$mode
    with_output_to_variable latency [list report_clock_latency -scenes $scene]
    set found 0
    set name ""
    set rising 0
    foreach line [split $latency \n] {
      if {[regexp {^Clock (\S+)} $line -> name]} {
        set rising 0
      } elseif {[string trim $line] eq "rise -> rise"} {
        set rising 1
      } elseif {$rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      } elseif {$rising && [regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
        check_clock $scene $name $early $late $skew
        incr found
        set rising 0
      }
    }
    if {!$found} {
      fail "$scene: no clock latency in the report"
    }
  }
}

if {$failures} {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks: every clock within $max_insertion ps of insertion and $max_skew ps of skew"
