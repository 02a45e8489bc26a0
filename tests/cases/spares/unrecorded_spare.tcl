# expect: instance spare_999_nand2_0 .* has a spare name but is not in the record
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] spare_999_nand2_0
