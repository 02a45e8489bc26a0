# expect: spare input spare_12_aoi22/B1 is floating
set block [ord::get_db_block]
set inst [$block findInst spare_12_aoi22]
set low [$block findNet spare_12_lo]
$inst setDoNotTouch 0
$low setDoNotTouch 0
[$inst findITerm B1] disconnect
$inst setDoNotTouch 1
$low setDoNotTouch 1
