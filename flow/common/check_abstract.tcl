lassign $argv lef spacing
if {$lef eq ""} { puts stderr "usage: tclsh check_abstract.tcl BLOCK.lef \[SPACING_UM\]"; exit 2 }
if {$spacing eq ""} { set spacing 0.024 }
if {[catch {open $lef} f]} { puts "FAIL abstract: cannot read $lef"; exit 1 }
set text [read $f]
close $f

set faults {}
proc fault {msg} { lappend ::faults $msg }
set eps 1e-6

if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> W H]} { puts "FAIL abstract: no SIZE in $lef"; exit 1 }

# pins and obstructions
set pins {}
set obs {}
set where ""
set pin ""
set use ""
set layer ""
set unread 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set where pin; set use ""; continue }
  if {$where eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} { continue }
  if {$where eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set where ""; continue }
  if {[regexp {^\s*OBS\s*$} $line]} { set where obs; continue }
  if {$where eq "obs" && [regexp {^\s*END\s*$} $line]} { set where ""; continue }
  if {$where ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { continue }
  if {$where ne "" && [regexp {^\s*RECT\s} $line]} {
    if {![regexp {^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$} $line -> x0 y0 x1 y1]} { incr unread; continue }
    if {$where eq "obs"} { lappend obs [list $layer $x0 $y0 $x1 $y1] }
    if {$where eq "pin" && $use eq "SIGNAL"} { lappend pins [list $pin $layer $x0 $y0 $x1 $y1] }
    continue
  }
  if {$where ne "" && [regexp {^\s*(POLYGON|VIA)\s} $line]} { incr unread }
}
if {$unread} { fault "$unread shapes that this check cannot read (polygons, vias or malformed rectangles)" }
if {![llength $pins]} { fault "no signal pin" }
if {![llength $obs]} { fault "no obstruction" }

# obstructions inside the outline, but for the drawn metal that stands past
# it: the via stacks on the supply rails along the edges, at most $reach um
set reach 0.05
set past 0
foreach o $obs {
  lassign $o layer x0 y0 x1 y1
  if {$x0 < -$reach - $eps || $y0 < -$reach - $eps || $x1 > $W + $reach + $eps || $y1 > $H + $reach + $eps} {
    if {[incr past] <= 5} { fault "obstruction on $layer more than $reach um past the outline: $x0 $y0 $x1 $y1" }
  }
}
if {$past > 5} { fault "[expr {$past - 5}] more obstructions more than $reach um past the outline" }

# way in to each pin, widened by the spacing
set blocked 0
foreach p $pins {
  lassign $p name layer x0 y0 x1 y1
  if {$x0 < -$eps || $y0 < -$eps || $x1 > $W + $eps || $y1 > $H + $eps} { fault "pin $name past the outline"; continue }
  set s $spacing
  if {abs($y1 - $H) < $eps} {
    set way [list [expr {$x0 - $s}] [expr {$y0 - $s}] [expr {$x1 + $s}] $H]
  } elseif {abs($y0) < $eps} {
    set way [list [expr {$x0 - $s}] 0 [expr {$x1 + $s}] [expr {$y1 + $s}]]
  } elseif {abs($x1 - $W) < $eps} {
    set way [list [expr {$x0 - $s}] [expr {$y0 - $s}] $W [expr {$y1 + $s}]]
  } elseif {abs($x0) < $eps} {
    set way [list 0 [expr {$y0 - $s}] [expr {$x1 + $s}] [expr {$y1 + $s}]]
  } else {
    fault "pin $name touches no edge of the outline"
    continue
  }
  lassign $way wx0 wy0 wx1 wy1
  foreach o $obs {
    lassign $o olayer ox0 oy0 ox1 oy1
    if {$olayer ne $layer} { continue }
    if {$ox0 < $wx1 - $eps && $ox1 > $wx0 + $eps && $oy0 < $wy1 - $eps && $oy1 > $wy0 + $eps} {
      if {[incr blocked] <= 5} { fault "obstruction on $layer ($ox0 $oy0 $ox1 $oy1) over the way in to pin $name" }
      break
    }
  }
}
if {$blocked > 5} { fault "[expr {$blocked - 5}] more pins with an obstruction over their way in" }

if {[llength $faults]} {
  foreach m $faults { puts "FAIL abstract: $m" }
  exit 1
}
puts "PASS abstract: [llength $pins] signal pin shapes open from the edge, [llength $obs] obstruction rectangles within $reach um of the $W x $H um outline ($lef)"
