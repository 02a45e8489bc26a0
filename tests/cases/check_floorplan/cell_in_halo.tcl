# expect: lies within 2.0 um of a macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_lane2\W+u_state\W+u_sram_hi\W} [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$macro xMin] - 1000}] [$macro yMin]
    break
  }
}
