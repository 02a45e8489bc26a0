# expect: spare output spare_20_nand2_0/Y drives net
# the spare's output joins the output net of a NAND2 of the design
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm Y] getNet] ne "NULL"} {
    set design_net [[$inst findITerm Y] getNet]
    break
  }
}
set spare [$block findInst spare_20_nand2_0]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $design_net
$spare setDoNotTouch 1
