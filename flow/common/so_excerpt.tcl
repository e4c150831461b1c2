package require json
lassign $argv rpt cmd out_so out_tim
if {![file exists $rpt]} { puts stderr "so_excerpt: no $rpt"; exit 2 }
set f [open $rpt]; set r [json::json2dict [read $f]]; close $f
foreach key {verdict checks figures name} {
  if {![dict exists $r $key]} { puts stderr "so_excerpt: $rpt has no $key"; exit 2 }
}
set head "\$ $cmd\n# written by flow/common/so_excerpt.tcl from [file tail $rpt] of [dict get $r name]"

set o [open $out_so w]
puts $o $head
dict for {name c} [dict get $r checks] {
  set items [dict get $c items]
  set pass 0
  foreach it $items { if {[dict get $it status] eq "pass"} { incr pass } }
  puts $o [format "%-6s %-12s %d of %d items passed" [string toupper [dict get $c status]] $name $pass [llength $items]]
  if {[dict get $c status] ne "pass"} {
    foreach it $items {
      if {[dict get $it status] ne "pass"} { puts $o "         [dict get $it status] [dict get $it name]: [dict get $it text]" }
    }
  }
}
puts $o "SIGNOFF [dict get $r verdict] [dict get $r name]"
close $o

set fig [dict get $r figures]
proc need {fig k} {
  if {![dict exists $fig $k]} { puts stderr "so_excerpt: no figure $k"; exit 2 }
  return [dict get $fig $k]
}
set o [open $out_tim w]
puts $o $head
puts $o "# slack by mode and corner, ns"
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    puts $o [format "%-5s %-2s  setup %+.4f  hold %+.4f" $mode $corner \
      [need $fig setup_slack_${mode}_${corner}_ns] [need $fig hold_slack_${mode}_${corner}_ns]]
  }
}
foreach k {clock_skew_ns port_skew_ns power_mw clock_power_mw macro_power_mw leakage_power_mw ir_drop_pct ir_drop_mv utilisation_pct placed_cells synth_cells} {
  if {[dict exists $fig $k]} { puts $o [format "%-18s %s" $k [dict get $fig $k]] }
}
close $o
