lassign $argv segfile framefile png tsv

# frame as the stage wrote it (congestion_frame.txt)
set f [open $framefile]
set layers {}
set macros {}
set bin 2.16
foreach line [split [read $f] "\n"] {
  switch -- [lindex $line 0] {
    dbu    { set dbu [lindex $line 1] }
    die    { lassign [lrange $line 1 4] dx0 dy0 dx1 dy1 }
    adjust { set adjust [lindex $line 1] }
    bin    { set bin [lindex $line 1] }
    layer  { lappend layers [lrange $line 1 4] }
    macro  { lappend macros [lrange $line 1 5] }
    box    { lappend boxes [lrange $line 1 5] }
  }
}
close $f
set b [expr {int(round($bin * $dbu))}]
set nx [expr {int(ceil(double($dx1 - $dx0) / $b))}]
set ny [expr {int(ceil(double($dy1 - $dy0) / $b))}]

# tracks a bin offers by direction
proc blocked {layer x y} {
  foreach m $::macros {
    lassign $m name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && $layer in $::macro_layers} { return 1 }
  }
  return 0
}
set macro_layers {M1 M2 M3 M4}
array set dir {}
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    set cx [expr {$dx0 + ($i + 0.5) * $b}]; set cy [expr {$dy0 + ($j + 0.5) * $b}]
    set cap(h,$i,$j) 0.0; set cap(v,$i,$j) 0.0
    set use(h,$i,$j) 0; set use(v,$i,$j) 0
    foreach l $layers {
      lassign $l name d pitch routed
      set dir($name) $d
      if {!$routed || [blocked $name $cx $cy]} { continue }
      set cap($d,$i,$j) [expr {$cap($d,$i,$j) + $bin / $pitch * (1.0 - $adjust)}]
    }
  }
}

# demand, each wire's share of the bins it crosses
proc cover {lo hi i} {
  set a [expr {$::dx0 * 0 + $i * $::b}]
  return [expr {double(min($hi, $a + $::b) - max($lo, $a)) / $::b}]
}
# The map reads the router's own segments, because the router draws no
# picture and OpenROAD cannot read its routes. Overflow is judged by the
# router's report, not by this picture.
set f [open $segfile]
while {[gets $f line] >= 0} {
  if {[llength $line] != 6} { continue }
  lassign $line x0 y0 l0 x1 y1 l1
  if {$l0 ne $l1 || ![info exists dir($l0)]} { continue }
  if {$y0 == $y1 && $x0 != $x1} {
    set j [expr {($y0 - $dy0) / $b}]
    set lo [expr {min($x0,$x1) - $dx0}]; set hi [expr {max($x0,$x1) - $dx0}]
    for {set i [expr {$lo / $b}]} {$i <= $hi / $b} {incr i} {
      if {[info exists use(h,$i,$j)]} { set use(h,$i,$j) [expr {$use(h,$i,$j) + [cover $lo $hi $i]}] }
    }
  } elseif {$x0 == $x1 && $y0 != $y1} {
    set i [expr {($x0 - $dx0) / $b}]
    set lo [expr {min($y0,$y1) - $dy0}]; set hi [expr {max($y0,$y1) - $dy0}]
    for {set j [expr {$lo / $b}]} {$j <= $hi / $b} {incr j} {
      if {[info exists use(v,$i,$j)]} { set use(v,$i,$j) [expr {$use(v,$i,$j) + [cover $lo $hi $j]}] }
    }
  }
}
close $f

proc ratio {d i j} {
  if {$::cap($d,$i,$j) <= 0} { return [expr {$::use($d,$i,$j) > 0 ? 2.0 : 0.0}] }
  return [expr {$::use($d,$i,$j) / $::cap($d,$i,$j)}]
}
# blue empty through green and yellow to red full, white over
proc colour {r} {
  if {$r > 1.0} { return {255 255 255} }
  set stops {{0.0 10 20 90} {0.4 20 160 60} {0.7 230 210 30} {1.0 220 30 20}}
  for {set k 1} {$k < [llength $stops]} {incr k} {
    lassign [lindex $stops [expr {$k-1}]] r0 a0 b0 c0
    lassign [lindex $stops $k] r1 a1 b1 c1
    if {$r <= $r1} {
      set t [expr {($r - $r0) / ($r1 - $r0)}]
      return [list [expr {int($a0 + $t*($a1-$a0))}] [expr {int($b0 + $t*($b1-$b0))}] [expr {int($c0 + $t*($c1-$c0))}]]
    }
  }
  return {220 30 20}
}

# bin table and worst ratio in each channel box
if {$tsv ne ""} {
  set o [open $tsv w]
  puts $o "x_um\ty_um\th_use\th_cap\tv_use\tv_cap"
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      puts $o [format "%.2f\t%.2f\t%.1f\t%.1f\t%.1f\t%.1f" [expr {($dx0 + $i*$b)/double($dbu)}] [expr {($dy0 + $j*$b)/double($dbu)}] \
        $use(h,$i,$j) $cap(h,$i,$j) $use(v,$i,$j) $cap(v,$i,$j)]
    }
  }
  close $o
}

# picture, north up, macro outlines in grey
set px 6
set w [expr {$nx * $px}]; set h [expr {$ny * $px}]
set raw ""
for {set y [expr {$h - 1}]} {$y >= 0} {incr y -1} {
  set j [expr {$y / $px}]
  set row [binary format c 0]
  for {set x 0} {$x < $w} {incr x} {
    set i [expr {$x / $px}]
    set c [colour [expr {max([ratio h $i $j], [ratio v $i $j])}]]
    set gx [expr {$dx0 + ($x + 0.5) * $b / $px}]; set gy [expr {$dy0 + ($y + 0.5) * $b / $px}]
    foreach m $macros {
      lassign $m name x0 y0 x1 y1
      set e [expr {$b / $px}]
      if {$gx >= $x0 && $gx < $x1 && $gy >= $y0 && $gy < $y1 &&
          ($gx - $x0 < $e || $x1 - $gx <= $e || $gy - $y0 < $e || $y1 - $gy <= $e)} { set c {200 200 200} }
    }
    append row [binary format ccc {*}$c]
  }
  append raw $row
}
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set o [open $png wb]
puts -nonewline $o [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $o [chunk IHDR [binary format IIccccc $w $h 8 2 0 0 0]]
puts -nonewline $o [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $o [chunk IEND ""]
close $o
