# no reg_clk reset synchroniser
set names [lsearch -all -inline -not -glob $names u_sync_rst_r.*]
