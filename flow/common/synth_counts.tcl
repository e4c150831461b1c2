# Cells and flops of a synthesized level, from gatesyn's flat cell usage.
#   tclsh synth_counts.tcl synth_cells.txt OUT
# Cells count standard cells only: macros (fakeram) and black boxes
# (pob_part at the top) are listed apart. Flops are DFF* and SDF* cells.
# Chains: ceil(1.1 * flops / 1500), the rule for S (architecture, Partition
# ports; 10% room for the final revision, at most 1,500 flops a chain).
lassign $argv in out
set f [open $in]; set text [read $f]; close $f
array set n {cells 0 flops 0 icg 0 macros 0 boxes 0 R 0 L 0 SL 0}
set area 0.0
set seen 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)?\s*(\S+)$} $line -> cnt ar cell]} { continue }
  if {$cell eq "cells"} { continue }
  set seen 1
  if {[regexp {^fakeram} $cell]} { incr n(macros) $cnt; continue }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { incr n(boxes) $cnt; continue }
  incr n(cells) $cnt
  incr n($vt) $cnt
  if {$ar ne ""} { set area [expr {$area + $ar}] }
  if {[regexp {^(DFF|SDF)} $cell]} { incr n(flops) $cnt }
  if {[regexp {^ICG} $cell]} { incr n(icg) $cnt }
}
# A report with no cell lines means the run failed upstream: refuse it.
if {!$seen || $n(cells) == 0} { puts stderr "synth_counts: no cells in $in"; exit 1 }
set o [open $out w]
puts $o "cells $n(cells)"
puts $o "flops $n(flops)"
puts $o "clock_gates $n(icg)"
puts $o "macros $n(macros)"
puts $o "black_boxes $n(boxes)"
puts $o [format "std_area_um2 %.1f" $area]
foreach vt {R L SL} { puts $o [format "vt_%s_pct %.1f" $vt [expr {100.0 * $n($vt) / $n(cells)}]] }
puts $o "chains_1500 [expr {int(ceil(1.1 * $n(flops) / 1500.0))}]"
close $o
