# The top's copy of the partition's abstract, with its pins reachable.
#   tclsh abstract.tcl IN.lef OUT.lef
# The partition's abstract (write_abstract_lef -bloat_occupied_layers)
# obstructs M1 to M5 over the whole outline and 0.023 um past it, over its
# own pins: a wire can reach a pin only by a via from M6, and the gcN_*
# pins, 0.096 um apart on M5, left 10,580 routing violations at the
# partitions' north edges (route stage, first runs). This copy pulls the M5
# obstruction back 0.3 um from the north and south edges and the M4 one
# from the east and west edges, where the pins of those layers stand (0.084
# um deep): a wire then reaches each pin along its layer's direction, and
# the pin's end of line keeps its spacing (at 0.1 um the pins' ends stood
# 0.016 um from the obstruction, and 6,281 violations stayed at the north
# edges). Everything else is copied as it stands.
lassign $argv in out
set f [open $in]; set text [read $f]; close $f
if {![regexp {SIZE ([\d.]+) BY ([\d.]+)} $text -> W H]} { puts stderr "abstract: no SIZE in $in"; exit 2 }
set m 0.3
set n 0
set lines {}
set layer ""
set inobs 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set inobs 1 }
  if {$inobs && [regexp {^\s*END\s*$} $line]} { set inobs 0 }
  if {$inobs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { lappend lines $line; continue }
  if {$inobs && $layer in {M4 M5} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> ind x0 y0 x1 y1]} {
    if {$layer eq "M5"} { set y0 [expr {max($y0, $m)}]; set y1 [expr {min($y1, $H - $m)}] }
    if {$layer eq "M4"} { set x0 [expr {max($x0, $m)}]; set x1 [expr {min($x1, $W - $m)}] }
    lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $ind $x0 $y0 $x1 $y1]
    incr n
    continue
  }
  lappend lines $line
}
if {$n == 0} { puts stderr "abstract: no M4 or M5 obstruction in $in"; exit 2 }
set o [open $out w]; puts -nonewline $o [join $lines "\n"]; close $o
puts "abstract: $n obstructions pulled back from the pin edges"
