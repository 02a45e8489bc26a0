# expect: spare spare_33_xor2 moved from its grid point
set inst [[ord::get_db_block] findInst spare_33_xor2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * 54}] $y
$inst setPlacementStatus FIRM
