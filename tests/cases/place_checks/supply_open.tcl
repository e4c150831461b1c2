# one instance's VDD pin open, with the floorplan's connection rules kept
set inst [lindex [[ord::get_db_block] getInsts] 100]
[$inst findITerm VDD] disconnect
