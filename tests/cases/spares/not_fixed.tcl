# expect: spare spare_50_buf is not fixed
[[ord::get_db_block] findInst spare_50_buf] setPlacementStatus PLACED
