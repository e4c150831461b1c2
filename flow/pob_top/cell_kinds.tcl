lassign $argv def out
if {![file readable $def]} { puts stderr "cell_kinds: cannot read $def"; exit 2 }

# kind and name pattern, first match wins
set kinds {
  taps         {^(PHY_EDGE_ROW|TAP_)}
  fill         {^FILLER}
  clock_tree   {^(clkbuf_|clk_dly|spine_|top_clk_c)}
  hold_cells   {^hold[0-9]}
  port_buffers {^(input[0-9]|output[0-9]|scan_en_port)}
  repeaters    {^(rebuffer|load_slew|split|wire[0-9]|max_length|max_cap|buffer[0-9])}
  logic        {.}
}
foreach {kind pattern} $kinds { set count($kind) 0 }

set f [open $def]
set inside 0
set macros 0
while {[gets $f line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
  if {[regexp {^END COMPONENTS} $line]} { set inside 0; break }
  if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { continue }
  if {$master eq "pob_part"} { incr macros; continue }
  set name [string map {\\ ""} $name]
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} { incr count($kind); break }
  }
}
close $f
if {$inside || $macros == 0} { puts stderr "cell_kinds: no COMPONENTS section with the partitions in $def"; exit 2 }

set placed 0
foreach {kind pattern} $kinds { if {$kind ne "fill"} { incr placed $count($kind) } }
set o [open $out w]
puts $o [format "%-14s %8s" kind cells]
foreach {kind pattern} $kinds {
  if {$kind eq "fill"} { continue }
  puts $o [format "%-14s %8d" $kind $count($kind)]
}
puts $o [format "%-14s %8d" placed $placed]
puts $o [format "%-14s %8d" without_taps [expr {$placed - $count(taps)}]]
puts $o [format "%-14s %8d" fill $count(fill)]
close $o
puts [exec cat $out]
