# usage: tclsh tools/synth_counts.tcl synth_cells.txt OUT
lassign $argv in out
set f [open $in]; set text [read $f]; close $f
array set n {cells 0 flops 0 icg 0 macros 0 boxes 0 R 0 L 0 SL 0}
set area 0.0
set seen 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)?\s*(\S+)$} $line -> count cell_area cell]} { continue }
  if {$cell eq "cells"} { continue }
  set seen 1
  # macros and black boxes apart from the standard cells
  if {[regexp {^fakeram} $cell]} { incr n(macros) $count; continue }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { incr n(boxes) $count; continue }
  incr n(cells) $count
  incr n($vt) $count
  if {$cell_area ne ""} { set area [expr {$area + $cell_area}] }
  if {[regexp {^(DFF|SDF)} $cell]} { incr n(flops) $count }
  if {[regexp {^ICG} $cell]} { incr n(icg) $count }
}

# a report without cell lines means that the run failed upstream
if {!$seen || $n(cells) == 0} { puts stderr "synth_counts: no cells in $in"; exit 1 }

set o [open $out w]
puts $o "cells $n(cells)"
puts $o "flops $n(flops)"
puts $o "clock_gates $n(icg)"
puts $o "macros $n(macros)"
puts $o "black_boxes $n(boxes)"
puts $o [format "std_area_um2 %.1f" $area]
foreach vt {R L SL} { puts $o [format "vt_%s_pct %.1f" $vt [expr {100.0 * $n($vt) / $n(cells)}]] }
# chains at 1,500 flops each, with 10% room for the final revision
puts $o "chains_1500 [expr {int(ceil(1.1 * $n(flops) / 1500.0))}]"
close $o
