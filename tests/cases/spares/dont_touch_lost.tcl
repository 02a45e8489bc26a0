# expect: spare spare_70_oai22 is not dont_touch
[[ord::get_db_block] findInst spare_70_oai22] setDoNotTouch 0
