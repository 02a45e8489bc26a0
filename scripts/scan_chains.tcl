set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# scan inputs and scan outputs reached from a net through buffers, delay cells and inverters,
# each with the number of inverters on its way
proc successors {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# chain table
set failures 0
set on_chain {}
set table [open $::env(SCAN_TABLE) w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL: scan_in\[$chain\] drives nothing"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      puts "FAIL: chain $chain has [llength $next] successors after $length flops"
      incr failures
      break
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "FAIL: chain $chain ends on $object"
        incr failures
      }
      break
    }
    incr length
    dict set on_chain [$object getName] $chain
    # SDFH has only QN, so every flop inverts
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "FAIL: chain $chain stops at [$object getName]"
      incr failures
      break
    }
  }
  puts $table "$chain $length [expr {$inversions % 2}]"
  puts "chain: $chain $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}

# spare flops, one line each after the chains
set outside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || ![regexp $spare_pattern $name]} {
    continue
  }
  if {[dict exists $on_chain $name]} {
    puts "chain: [dict get $on_chain $name] holds spare flop $name"
  } else {
    lappend outside $name
  }
}
foreach name [lsort $outside] {
  puts $table "spare $name"
}
close $table
puts "spare: [llength $outside] spare flops outside the chains[expr {[llength $outside] ? ": [join [lsort $outside]]" : ""}]"

if {$failures > 0} {
  exit 1
}

# a known fault from tests/cases goes into the netlist alone, after the table of the intact chains
if {[info exists ::env(SCAN_CASE)]} {
  source $::env(SCAN_CASE)
}

# physical cells have no function and no model
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
