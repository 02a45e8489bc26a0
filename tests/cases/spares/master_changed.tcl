# expect: spare spare_60_nand2_0 master changed from NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL
set inst [[ord::get_db_block] findInst spare_60_nand2_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
$inst setDoNotTouch 1
