# expect: chain [0-9]+ takes in spare flop spare_[0-9]+_flop
# a spare flop goes into a chain just ahead of a flop on its own clock net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp $spare_pattern [$inst getName]]} {
    set spare $inst
    break
  }
}
foreach iterm [[[$spare findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]] && ![regexp $spare_pattern [$inst getName]]} {
    set next $inst
    break
  }
}
# the tie net is dont_touch in a database, though not in DEF
[[$spare findITerm SI] getNet] setDoNotTouch 0
set hop [odb::dbNet_create $block spare_hop]
[$spare findITerm SI] connect [[$next findITerm SI] getNet]
[$spare findITerm QN] connect $hop
[$next findITerm SI] connect $hop
