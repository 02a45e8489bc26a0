# expect: spare flop spare_44_flop clock passes the clock gate
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
[[$block findInst spare_44_flop] findITerm CLK] connect $gated
