# expect: spare flop spare_41_flop clock is tied
set block [ord::get_db_block]
set low [$block findNet spare_41_lo]
$low setDoNotTouch 0
[[$block findInst spare_41_flop] findITerm CLK] connect $low
$low setDoNotTouch 1
