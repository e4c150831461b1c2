clear_global_connect
set inst [lindex [[ord::get_db_block] getInsts] 100]
[$inst findITerm VDD] disconnect
