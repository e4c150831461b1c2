# the request synchroniser without its second stage
set names [lsearch -all -inline -not -glob $names u_regs.u_sync_req.sync_last*]
