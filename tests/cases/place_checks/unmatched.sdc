source flow/pob_part/func.sdc
set_false_path -from [get_pins u_drain/no_such_register/CLK]
