set block [ord::get_db_block]
set moved [$block findInst u_b1_lo]
set under [$block findInst u_b0_lo]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$under getLocation]
