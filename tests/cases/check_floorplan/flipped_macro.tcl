# expect: u_lane1.u_state.u_sram_lo.u_macro is R0, its pins must face the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_lane1\W+u_state\W+u_sram_lo\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
