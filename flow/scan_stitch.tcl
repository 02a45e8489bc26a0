# clock domain of a flop, traced back from its clock pin to a domain's clock mux
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set domain_by_net {}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $::domain_by_net $key]} {
    dict set ::domain_by_net $key [trace_domain $net]
  }
  dict get $::domain_by_net $key
}

proc trace_domain {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        foreach {domain pattern} $::clock_domains {
          if {[$bterm getName] eq "${domain}_clk"} {
            return $domain
          }
        }
      }
      return ""
    }
    set source [$driver getInst]
    foreach {domain pattern} $::clock_domains {
      if {[regexp $pattern [$source getName]]} {
        return $domain
      }
    }
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$source findITerm $input]
    if {$iterm eq "NULL" || $iterm eq ""} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# scan flops by domain
set domain_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  # spare flops stay out of the chains until a change brings them into use
  if {![string match SDF* [[$inst getMaster] getName]] || [regexp $::spare_pattern [$inst getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list $x $y $inst]
}
if {[llength $unclocked] > 0} {
  error "scan: [llength $unclocked] scan flops reach no domain clock mux: [lrange $unclocked 0 9]"
}

# chains per domain, so that the longest chain is as short as it can be
set chains {}
dict for {domain flops} $domain_flops {
  dict set chains $domain 1
}
for {set spare [expr {$scan_chain_count - [dict size $chains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# order by location: vertical stripes, each walked in a serpentine of horizontal bands
set band [expr {round(2.7 * $dbu)}]
set ordered_chains {}
dict for {domain count} $chains {
  set flops [lsort -integer -index 0 [dict get $domain_flops $domain]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend stripe [list $row $key $inst]
    }
    set stripe [lsort -integer -index 1 $stripe]
    set stripe [lsort -integer -index 0 $stripe]
    lappend ordered_chains [list $domain [lmap entry $stripe { lindex $entry 2 }]]
  }
}

# stitch
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# the scan outputs come tied low from synthesis, so their tie cells are removed
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set driver [driver_of $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [$driver getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

set index 0
foreach entry $ordered_chains {
  lassign $entry domain flops
  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  free_output scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect $previous
  puts "scan: chain $index in $domain, [llength $flops] flops"
  incr index
}
