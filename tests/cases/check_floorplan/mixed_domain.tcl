# expect: chain [0-9]+ mixes domains
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_cfg_clk_mux\W} [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
    set cfg_clock [[$inst findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp {^u_lane0\W} [$inst getName]]} {
    [$inst findITerm CLK] connect $cfg_clock
    break
  }
}
