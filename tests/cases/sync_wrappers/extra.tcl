# a fifth wrapper beside the four
lappend names {u_spare.u_sync.sync_first$_DFF_P_} {u_spare.u_sync.sync_last$_DFF_P_}
