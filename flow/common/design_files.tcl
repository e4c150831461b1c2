package require json
set f [open [lindex $argv 0]]; set d [json::json2dict [read $f]]; close $f
puts [join [dict get $d files] "\n"]
