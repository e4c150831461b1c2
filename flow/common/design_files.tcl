# Prints the RTL files of a level from its design description
# (designs/LEVEL-VARIANT.json), one a line, for make.  tclsh design_files.tcl FILE
package require json
set f [open [lindex $argv 0]]; set d [json::json2dict [read $f]]; close $f
puts [join [dict get $d files] "\n"]
