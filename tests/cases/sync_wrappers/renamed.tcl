# the acknowledge synchroniser's first stage under another name
set names [lmap name $names {string map {u_sync_ack.sync_first u_sync_ack.ack_first} $name}]
