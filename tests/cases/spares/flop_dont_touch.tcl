# expect: spare flop spare_71_flop is dont_touch
[[ord::get_db_block] findInst spare_71_flop] setDoNotTouch 1
