set macro [[ord::get_db_block] findInst u_b0_lo]
$macro setPlacementStatus PLACED
$macro setOrient R0
