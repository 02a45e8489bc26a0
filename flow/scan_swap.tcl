source [file join [file dirname [info script]] load.tcl]
# no constraints here, since they would hold the flops that are about to be replaced
load_stage $results/2_pdn.odb 0

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc connect {inst pin net} {
  if {$net ne ""} {
    [$inst findITerm $pin] connect $net
  }
}

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# swap every flop but the synchronizer stages
set swapped 0
set inverted 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    continue
  }
  if {![regexp {^(DFF|DHL|DLL)} $base]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_twin $base]} {
    lappend refused "$name ($master_name)"
    continue
  }
  lassign [dict get $scan_twin $base] twin polarity
  set d_net [pin_net $inst D]
  set clk_net [pin_net $inst CLK]
  set q_net [pin_net $inst [expr {$polarity eq "invert" ? "Q" : "QN"}]]
  set scan_flop [odb::dbInst_create $block [$db findMaster ${twin}_ASAP7_75t_$vt] ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # SDFH has only QN, so a flop with Q gets an inverter on D to keep its output polarity
  if {$polarity eq "invert" && $d_net ne ""} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
    set inverted_d [odb::dbNet_create $block ${name}_d_n]
    connect $inverter A $d_net
    connect $inverter Y $inverted_d
    set d_net $inverted_d
    incr inverted
  }
  connect $scan_flop D $d_net
  connect $scan_flop CLK $clk_net
  connect $scan_flop QN $q_net
  connect $scan_flop SE $scan_en_net
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops, $inverted with an inverter on D"
puts "scan: [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "scan:   kept $name"
}
if {[llength $refused] > 0} {
  error "scan: no scan twin for [llength $refused] flops: [lrange $refused 0 9]"
}
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

global_connect
save_stage 3_scan
