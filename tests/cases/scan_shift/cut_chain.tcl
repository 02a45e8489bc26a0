# the first flop of chain 5 loses its scan input, in the netlist only
set first [lindex [successors [[$block findBTerm scan_in\[5\]] getNet]] 0]
if {[lindex $first 0] ne "flop"} {
  error "chain 5 starts with no flop"
}
[[lindex $first 1] findITerm SI] disconnect
