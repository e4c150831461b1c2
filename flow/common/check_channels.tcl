lassign $argv rpt boxes out
if {![file exists $rpt] || ![file exists $boxes]} { puts stderr "check_channels: missing input"; exit 2 }
set chans {}
set f [open $boxes]
foreach line [split [read $f] "\n"] {
  if {[llength $line] == 5} { lappend chans $line }
}
close $f
if {[llength $chans] == 0} { puts stderr "check_channels: no channel in $boxes"; exit 2 }
set f [open $rpt]; set text [read $f]; close $f
array set hits {}
set total 0
foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  incr total
  foreach c $chans {
    lassign $c name cx0 cy0 cx1 cy1
    # open boxes, so an edge that only abuts a channel is outside it
    if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} { incr hits($name) }
  }
}
set o [open $out w]
set bad 0
puts $o "congested_edges_total $total"
foreach c $chans {
  set name [lindex $c 0]
  set n [expr {[info exists hits($name)] ? $hits($name) : 0}]
  puts $o "channel $name box [lrange $c 1 4] congested_edges $n"
  if {$n > 0} { set bad 1 }
}
puts $o [expr {$bad ? "FAIL: overflow in an SRAM channel (DR-8)" : "PASS: no overflow in the SRAM channels (DR-8)"}]
close $o
puts [string trim [exec cat $out]]
exit $bad
