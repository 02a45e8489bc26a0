# expect: spare flop spare_15_flop scan input is on net .* so the flop stands in a chain
# the spare's scan input hangs on the output of a scan flop of the design
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm QN] getNet] ne "NULL"} {
    set chain_net [[$inst findITerm QN] getNet]
    break
  }
}
set low [$block findNet spare_15_lo]
$low setDoNotTouch 0
[[$block findInst spare_15_flop] findITerm SI] connect $chain_net
$low setDoNotTouch 1
