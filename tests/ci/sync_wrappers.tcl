# usage: tclsh sync_wrappers.tcl NETLIST REPORT [EDIT]
# EDIT is a Tcl file that changes the list of register names ($names).
lassign $argv netlist report edit
source [file join [file dirname [file normalize [info script]]] .. .. flow pob_top setup.tcl]

# instance names of the synthesised netlist
set f [open $netlist]
set names {}
while {[gets $f line] >= 0} {
  if {[regexp {^\s+[A-Za-z_]\w*\s+\\?(\S+)\s+\($} $line -> name]} { lappend names $name }
}
close $f
if {![llength $names]} { puts stderr "sync_wrappers: no instance in $netlist"; exit 2 }
if {$edit ne ""} { source $edit }

set o [open $report w]
puts $o "netlist $netlist [llength $names] instances"
puts $o "expected $::LVL(sync_wrappers)"
if {[catch {pob_sync_pairs $names $::LVL(sync_wrappers)} pairs]} {
  puts $o "error $pairs"
  puts $o "verdict FAIL"
  close $o
  puts stderr $pairs
  exit 1
}
foreach pair $pairs { puts $o "pair [join $pair { }]" }
puts $o "verdict PASS"
close $o
