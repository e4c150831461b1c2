proc pob_rect_minus {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set out {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { lappend out $r; continue }
    if {$cy0 > $y0} { lappend out [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend out [list $x0 $cy1 $x1 $y1] }
    set ya [expr {max($y0, $cy0)}]
    set yb [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend out [list $x0 $ya $cx0 $yb] }
    if {$cx1 < $x1} { lappend out [list $cx1 $ya $x1 $yb] }
  }
  return $out
}

proc pob_rect_and {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return [list $x0 $y0 $x1 $y1]
}

# signal pin shapes {net layer edge x0 y0 x1 y1}, dbu
proc pob_pin_shapes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set W [$die xMax]
  set H [$die yMax]
  set pins {}
  foreach bt [$block getBTerms] {
    if {[$bt getSigType] ne "SIGNAL"} { continue }
    foreach bp [$bt getBPins] {
      foreach b [$bp getBoxes] {
        set x0 [$b xMin]; set y0 [$b yMin]; set x1 [$b xMax]; set y1 [$b yMax]
        if {$y1 >= $H} { set edge N } elseif {$y0 <= 0} { set edge S } elseif {$x1 >= $W} { set edge E } elseif {$x0 <= 0} { set edge W } else {
          error "abstract: pin [$bt getName] touches no edge"
        }
        lappend pins [list [[$bt getNet] getName] [[$b getTechLayer] getName] $edge $x0 $y0 $x1 $y1]
      }
    }
  }
  return $pins
}

# edge metal by layer {net x0 y0 x1 y1}, wires and vias
proc pob_edge_metal {depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set W [$die xMax]
  set H [$die yMax]
  set found [dict create]
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
          lassign [$shape getViaXY] vx vy
          foreach vb [$via getBoxes] {
            if {[$vb getTechLayer] eq "NULL"} { continue }
            lappend boxes [list [[$vb getTechLayer] getName] [expr {[$vb xMin] + $vx}] [expr {[$vb yMin] + $vy}] \
              [expr {[$vb xMax] + $vx}] [expr {[$vb yMax] + $vy}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        if {[$b isVia]} { continue }
        lappend boxes [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
    foreach b $boxes {
      lassign $b layer x0 y0 x1 y1
      if {$x1 > $W - $depth || $x0 < $depth || $y1 > $H - $depth || $y0 < $depth} {
        dict lappend found $layer [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  return $found
}

# Metal of the layout that stands past the outline, by layer {x0 y0 x1 y1},
# dbu: wires, special wires and the shapes of every via, on every layer but
# those of the supply rails. The rails on the outline's north and south edges
# are centred on it, and the level above continues them on the same line and
# nets (M1, M2 and the V1 cuts between them). The grid's via stacks on those
# rails reach further past it (M3 by 17 nm, M5 by 23 nm), and a router that
# reads the abstract must space its wires from them.
proc pob_outside_metal {{rails {M1 V1 M2}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set W [$die xMax]
  set H [$die yMax]
  set found [dict create]
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
          lassign [$shape getViaXY] vx vy
          foreach vb [$via getBoxes] {
            if {[$vb getTechLayer] eq "NULL"} { continue }
            lappend boxes [list [[$vb getTechLayer] getName] [expr {[$vb xMin] + $vx}] [expr {[$vb yMin] + $vy}] \
              [expr {[$vb xMax] + $vx}] [expr {[$vb yMax] + $vy}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        if {![$b isVia]} {
          lappend boxes [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
          continue
        }
        set via [$b getTechVia]
        if {$via eq "NULL"} { set via [$b getBlockVia] }
        if {$via eq "NULL"} { error "abstract: a via of [$net getName] has no definition" }
        lassign [$b getViaXY] vx vy
        foreach vb [$via getBoxes] {
          if {[$vb getTechLayer] eq "NULL"} { continue }
          lappend boxes [list [[$vb getTechLayer] getName] [expr {[$vb xMin] + $vx}] [expr {[$vb yMin] + $vy}] \
            [expr {[$vb xMax] + $vx}] [expr {[$vb yMax] + $vy}]]
        }
      }
    }
    foreach b $boxes {
      lassign $b layer x0 y0 x1 y1
      if {$layer in $rails} { continue }
      if {$x0 < 0 || $y0 < 0 || $x1 > $W || $y1 > $H} { dict lappend found $layer [list $x0 $y0 $x1 $y1] }
    }
  }
  foreach layer [dict keys $found] { dict set found $layer [lsort -unique [dict get $found $layer]] }
  return $found
}

# pin slots {x0 y0 x1 y1 nets} by layer
proc pob_pin_slots {pins layer gap W H} {
  set slots {}
  foreach edge {N S E W} {
    set along {}
    foreach p $pins {
      lassign $p net l e x0 y0 x1 y1
      if {$l ne $layer || $e ne $edge} { continue }
      switch $edge {
        N { set r [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] $H] }
        S { set r [list [expr {$x0 - $gap}] 0 [expr {$x1 + $gap}] [expr {$y1 + $gap}]] }
        E { set r [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] $W [expr {$y1 + $gap}]] }
        W { set r [list 0 [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] }
      }
      lappend along [concat $r [list [list $net]]]
    }
    set index [expr {$edge in {N S} ? 0 : 1}]
    set merged {}
    foreach s [lsort -integer -index $index $along] {
      if {[llength $merged]} {
        set last [lindex $merged end]
        if {[lindex $s $index] - [lindex $last [expr {$index + 2}]] < $gap} {
          lassign $last a0 b0 a1 b1 nets
          lassign $s c0 d0 c1 d1 more
          lset merged end [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}] [concat $nets $more]]
          continue
        }
      }
      lappend merged $s
    }
    lappend slots {*}$merged
  }
  return $slots
}

# Every layer is obstructed up to the die edge, with an open slot at each
# signal pin. The router spaces a wire from a large obstruction as from wide
# metal (gap, 0.072 um on M4 and M5), so a slot keeps that room beside and
# behind its pin. Metal inside a slot stays obstructed as drawn, except the
# pin's own net on the pin's track. Metal past the outline (the via stacks
# of pob_outside_metal) is obstructed as drawn, so that a router spaces its
# wires from it.
proc pob_write_abstract {raw out spacing gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set W [$die xMax]
  set H [$die yMax]
  set s [expr {int(round($spacing * $dbu))}]
  set g [expr {int(round($gap * $dbu))}]

  set f [open $raw]
  set text [read $f]
  close $f
  set at [string first "\n  OBS\n" $text]
  set end [string first "\nEND [$block getName]" $text]
  if {$at < 0 || $end < 0} { error "abstract: no OBS section in $raw" }
  set layers {}
  foreach line [split [string range $text $at $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} { lappend layers $layer }
  }

  set pins [pob_pin_shapes]
  set metal [pob_edge_metal [expr {$g * 4 + 300}]]
  set outside [pob_outside_metal]
  set nslots 0
  set nrects 0
  set body "  OBS\n"
  foreach layer $layers {
    set rects [list [list 0 0 $W $H]]
    set slots [pob_pin_slots $pins $layer $g $W $H]
    foreach slot $slots { set rects [pob_rect_minus $rects [lrange $slot 0 3]] }
    incr nslots [llength $slots]
    set shapes [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
    foreach slot $slots {
      set window [lrange $slot 0 3]
      set nets [lindex $slot 4]
      foreach m $shapes {
        set r [pob_rect_and [lrange $m 1 4] $window]
        if {$r eq ""} { continue }
        set net [lindex $m 0]
        if {$net in $nets && [pob_on_own_track $pins $layer $net $r $s $g]} { continue }
        lappend rects $r
      }
    }
    if {[dict exists $outside $layer]} {
      lappend rects {*}[dict get $outside $layer]
      dict unset outside $layer
    }
    append body "    LAYER $layer ;\n"
    foreach r $rects {
      lassign $r x0 y0 x1 y1
      append body [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    incr nrects [llength $rects]
  }
  foreach layer [dict keys $outside] {
    append body "    LAYER $layer ;\n"
    foreach r [dict get $outside $layer] {
      lassign $r x0 y0 x1 y1
      append body [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    incr nrects [llength [dict get $outside $layer]]
  }
  append body "  END"
  set o [open $out w]
  puts -nonewline $o "[string range $text 0 $at]$body[string range $text $end end]"
  close $o
  return [list $nslots $nrects]
}

# own-net shape within the pin's track
proc pob_on_own_track {pins layer net box s g} {
  lassign $box x0 y0 x1 y1
  foreach p $pins {
    lassign $p pnet l e px0 py0 px1 py1
    if {$pnet ne $net || $l ne $layer} { continue }
    switch $e {
      N { set track [list [expr {$px0 - $s}] [expr {$py0 - $g}] [expr {$px1 + $s}] $py1] }
      S { set track [list [expr {$px0 - $s}] $py0 [expr {$px1 + $s}] [expr {$py1 + $g}]] }
      E { set track [list [expr {$px0 - $g}] [expr {$py0 - $s}] $px1 [expr {$py1 + $s}]] }
      W { set track [list $px0 [expr {$py0 - $s}] [expr {$px1 + $g}] [expr {$py1 + $s}]] }
    }
    lassign $track tx0 ty0 tx1 ty1
    if {$x0 >= $tx0 && $y0 >= $ty0 && $x1 <= $tx1 && $y1 <= $ty1} { return 1 }
  }
  return 0
}
