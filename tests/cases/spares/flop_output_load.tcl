# expect: spare flop spare_25_flop output QN drives net
# a new net from the spare's output takes over the first input of a design inverter
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set load [$inst findITerm A]
    break
  }
}
set net [odb::dbNet_create $block spare_25_load]
[[$block findInst spare_25_flop] findITerm QN] connect $net
$load connect $net
