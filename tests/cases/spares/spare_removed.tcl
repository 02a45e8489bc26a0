# expect: spare spare_07_nand2_1 removed
set block [ord::get_db_block]
set inst [$block findInst spare_07_nand2_1]
set low [$block findNet spare_07_lo]
$inst setDoNotTouch 0
$low setDoNotTouch 0
odb::dbInst_destroy $inst
$low setDoNotTouch 1
