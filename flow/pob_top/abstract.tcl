# The top's copy of the partition's abstract, with a way into each pin.
#   tclsh abstract.tcl IN.lef OUT.lef
# The partition's abstract (write_abstract_lef -bloat_occupied_layers)
# obstructs M1 to M5 over the whole outline and 0.023 um past it, over its
# own pins too: a wire could reach a pin only by a via from M6, and the
# dense pin rows left thousands of routing violations at the partitions'
# edges (route stage, first runs).
# - M5, north and south pins: one notch a pin, the pin shape (0.3 um deep,
#   the partition's floorplan) widened by the layer's spacing on both sides
#   and carried out to the obstruction's outer edge. A notch is one track
#   wide, so a top wire in it lies on the pin's own track, where the
#   partition has no other net within the pin's depth. An earlier copy
#   pulled the M5 obstruction back 0.3 um along the whole north and south
#   edges, and a top wire then ran inside that band over the partition's own
#   metal (signoff, lvs: a reset net of the south band shorted into
#   u_part2).
# - M4, east and west pins (0.096 um apart): the obstruction pulled back
#   0.3 um from those edges, where the pins stand (0.084 um deep), so that a
#   wire reaches each pin along M4 and the pin's end of line keeps its
#   spacing (at 0.1 um the pins' ends stood 0.016 um from the obstruction,
#   and 6,281 violations stayed). Notches there left 1,107 spacing
#   violations against the obstruction, which the router spaces as wide
#   metal (0.072 um), and 669 shorts by vias from the pins up into the M5
#   obstruction (route stage, run with notches on both layers).
# Everything else is copied as it stands.
lassign $argv in out
set f [open $in]; set text [read $f]; close $f
if {![regexp {SIZE ([\d.]+) BY ([\d.]+)} $text -> W H]} { puts stderr "abstract: no SIZE in $in"; exit 2 }
# Spacing of M4 and M5 (the kit's technology LEF: SPACING 0.024).
set sp 0.024
set eps 1e-6

# Signal pins on M4 and M5: {layer x0 y0 x1 y1}.
set pins {}
set pin ""; set use ""; set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} { set use ""; continue }
  if {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} { continue }
  if {$pin ne "" && [regexp {^\s*END (\S+)\s*$} $line -> e] && $e eq $pin} { set pin ""; continue }
  if {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { continue }
  if {$pin ne "" && $use eq "SIGNAL" && $layer eq "M5" &&
      [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend pins [list $layer $x0 $y0 $x1 $y1]
  }
}
if {[llength $pins] == 0} { puts stderr "abstract: no signal pin on M5 in $in"; exit 2 }
# Depth of the M4 band (um).
set band 0.3

# A notch for each pin, by the edge that the pin touches.
proc notch {layer x0 y0 x1 y1 W H sp ox0 oy0 ox1 oy1} {
  set e 1e-6
  if {abs($y1 - $H) < $e} { return [list [expr {$x0 - $sp}] $y0 [expr {$x1 + $sp}] $oy1] }
  if {abs($y0) < $e}      { return [list [expr {$x0 - $sp}] $oy0 [expr {$x1 + $sp}] $y1] }
  if {abs($x1 - $W) < $e} { return [list $x0 [expr {$y0 - $sp}] $ox1 [expr {$y1 + $sp}]] }
  if {abs($x0) < $e}      { return [list $ox0 [expr {$y0 - $sp}] $x1 [expr {$y1 + $sp}]] }
  return {}
}

# Rectangle a minus rectangle b: up to four pieces.
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} { return [list $a] }
  set out {}
  if {$by0 > $ay0} { lappend out [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend out [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]; set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend out [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend out [list $bx1 $y0 $ax1 $y1] }
  return $out
}

set lines {}
set layer ""
set inobs 0
set notches 0
set rects 0
set edgeless 0
set trimmed 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set inobs 1 }
  if {$inobs && [regexp {^\s*END\s*$} $line]} { set inobs 0 }
  if {$inobs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { lappend lines $line; continue }
  if {$inobs && $layer eq "M4" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> ind x0 y0 x1 y1]} {
    set x0 [expr {max($x0, $band)}]; set x1 [expr {min($x1, $W - $band)}]
    lappend lines [format "%sRECT  %.4f %.4f %.4f %.4f ;" $ind $x0 $y0 $x1 $y1]
    incr trimmed
    continue
  }
  if {$inobs && $layer eq "M5" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> ind ox0 oy0 ox1 oy1]} {
    set pieces [list [list $ox0 $oy0 $ox1 $oy1]]
    foreach p $pins {
      lassign $p pl x0 y0 x1 y1
      if {$pl ne $layer} { continue }
      set n [notch $pl $x0 $y0 $x1 $y1 $W $H $sp $ox0 $oy0 $ox1 $oy1]
      if {$n eq ""} { incr edgeless; continue }
      set next {}
      foreach r $pieces { lappend next {*}[subtract $r $n] }
      set pieces $next
      incr notches
    }
    foreach r $pieces {
      lassign $r x0 y0 x1 y1
      if {$x1 - $x0 < $eps || $y1 - $y0 < $eps} { continue }
      lappend lines [format "%sRECT  %.4f %.4f %.4f %.4f ;" $ind $x0 $y0 $x1 $y1]
      incr rects
    }
    continue
  }
  lappend lines $line
}
if {$notches == 0} { puts stderr "abstract: no M5 obstruction in $in"; exit 2 }
if {$trimmed == 0} { puts stderr "abstract: no M4 obstruction in $in"; exit 2 }
if {$edgeless > 0} { puts stderr "abstract: $edgeless pin shapes touch no edge of the outline"; exit 2 }
set o [open $out w]; puts -nonewline $o [join $lines "\n"]; close $o
puts "abstract: [llength $pins] signal pins on M5, $notches notches, $rects M5 obstruction rectangles; $trimmed M4 obstructions pulled back $band um from the east and west edges"
