# expect: port m_axis_tvalid is on the left edge, expected right
set bpin [lindex [[[ord::get_db_block] findBTerm m_axis_tvalid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer 0 [expr {$y - 12}] 84 [expr {$y + 12}]
