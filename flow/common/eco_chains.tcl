# Scan chain lengths of an ECO revision, for the chain flush. The start
# revision's traced chains (chains.txt and chain_flops.txt of its flush) lose
# the registers that the ECO stage removed, in the format of the flow's chain
# report. The ECO adds no register to a chain, so an added flop stops here.
#   tclsh eco_chains.tcl START_TRACE_DIR ECO_CHANGES OUT

lassign $argv start changes out
if {$out eq ""} { puts stderr "usage: eco_chains.tcl START_TRACE_DIR ECO_CHANGES OUT"; exit 2 }
foreach f [list $start/chains.txt $start/chain_flops.txt $changes] {
  if {![file readable $f]} { puts stderr "eco_chains: cannot read $f"; exit 1 }
}

# registers named without the inferred cell's suffix ($_SDFF_PP0_)
proc bare {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return [string map {\\ {}} $name]
}

set removed {}
set f [open $changes]
while {[gets $f line] >= 0} {
  if {[regexp {^added (\S+)$} $line -> name]} {
    puts stderr "eco_chains: the ECO added register $name, which no chain report places"
    exit 1
  }
  if {[regexp {^removed (\S+)$} $line -> name]} { lappend removed [bare $name] }
}
close $f

set lengths [dict create]
set f [open $start/chains.txt]
while {[gets $f line] >= 0} {
  if {[regexp {^chain (\d+) (scan_in\[\d+\]) (\d+) } $line -> k port n]} { dict set lengths $k $n }
}
close $f
if {![dict size $lengths]} { puts stderr "eco_chains: no chain in $start/chains.txt"; exit 1 }

set found {}
set f [open $start/chain_flops.txt]
while {[gets $f line] >= 0} {
  lassign $line k position name
  if {[bare $name] in $removed} {
    dict incr lengths $k -1
    lappend found [bare $name]
  }
}
close $f

# a removed register that no chain held was never stitched, which the start
# revision's trace would have failed
foreach name $removed {
  if {$name ni $found} { puts stderr "eco_chains: removed register $name is in no chain of $start"; exit 1 }
}

set o [open $out w]
dict for {k n} $lengths { puts $o "scan_in\[$k\] scan_out\[$k\] length $n reaches_out 1" }
puts $o "eco_removed_from_chains [llength $found]"
close $o
puts "eco_chains: [dict size $lengths] chains, [llength $found] registers removed ($out)"
