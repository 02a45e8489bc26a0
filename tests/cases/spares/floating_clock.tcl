# expect: spare flop spare_02_flop clock pin is floating
[[[ord::get_db_block] findInst spare_02_flop] findITerm CLK] disconnect
