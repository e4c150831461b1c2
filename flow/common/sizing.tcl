# NB sweep (specification, Parameters; architecture, Levels and names): the
# partition synthesized on a copy of the package for each NB, cells and flops
# recorded, and the NB whose cell count lies nearest 21,000 named.
# rtl/pob_pkg.sv is never edited: each copy lives in the sweep's folder.
#   POB_DIR  sweep folder   POB_NB  the NB values   POB_RTL, POB_SDC  as synthesis
set here [file dirname [file normalize [info script]]]
set dir $::env(POB_DIR)
file mkdir $dir
set target 21000
set f [open rtl/pob_pkg.sv]; set pkg [read $f]; close $f
if {![regexp {parameter int NB\s*=\s*\d+} $pkg]} { puts stderr "sizing: no NB in the package"; exit 1 }
set rows {}
set rtl0 $::env(POB_RTL)
if {"rtl/pob_pkg.sv" ni $rtl0} { puts stderr "sizing: rtl/pob_pkg.sv not among the sources"; exit 1 }
foreach nb $::env(POB_NB) {
  set d $dir/NB$nb
  file mkdir $d
  set o [open $d/pob_pkg.sv w]
  puts -nonewline $o [regsub {parameter int NB\s*=\s*\d+} $pkg "parameter int NB      = $nb"]
  close $o
  set rtl [lmap r $rtl0 {expr {$r eq "rtl/pob_pkg.sv" ? "$d/pob_pkg.sv" : $r}}]
  set env(POB_OUT) $d
  set env(POB_RTL) $rtl
  if {[catch {exec gatesyn $here/../pob_part/synth.tcl > $d/synth.log 2>@1} err]} {
    puts stderr "sizing: NB=$nb failed, see $d/synth.log"; exit 1
  }
  exec tclsh $here/synth_counts.tcl $d/synth_cells.txt $d/synth_counts.txt
  set f [open $d/synth_counts.txt]; set c [dict create {*}[read $f]]; close $f
  lappend rows [list $nb [dict get $c cells] [dict get $c flops] [dict get $c std_area_um2] [dict get $c chains_1500]]
  puts "NB=$nb cells [dict get $c cells] flops [dict get $c flops]"
}
set best [lindex [lsort -real -index 1 [lmap r $rows {list [lindex $r 0] [expr {abs([lindex $r 1] - $target)}]}]] 0 0]
set o [open $dir/summary.txt w]
puts $o [format "%4s %8s %7s %10s %7s" NB cells flops area_um2 S]
foreach r $rows { puts $o [format "%4d %8d %7d %10.1f %7d" {*}$r] }
puts $o "nearest_to_$target NB=$best"
close $o
puts [exec cat $dir/summary.txt]
