# usage: tclsh match_run.tcl REPORT.json NAME_IN_REPORT DEF
package require json

lassign $argv report name def
set f [open $report]
set run [json::json2dict [read $f]]
close $f

set inputs [dict get $run inputs]
if {![dict exists $inputs $name]} {
  puts stderr "$report: no input $name"
  exit 1
}
set wanted [dict get $inputs $name]
set actual [lindex [exec sha256sum $def] 0]
if {$wanted ne $actual} {
  puts stderr "$report: $name was $wanted, $def is $actual; run the sign-off again"
  exit 1
}
puts "[dict get $run name]: parasitics of $def ($actual)"
