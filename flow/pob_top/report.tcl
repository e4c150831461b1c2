# internal latency {min max} of the partition at a clock pin slew, ps
# The view carries it as min_ and max_clock_tree_path tables of the slew, and
# their rise values are interpolated linearly.
proc pob_part_internal {lib slew} {
  set f [open $lib]; set text [read $f]; close $f
  set out {}
  foreach kind {min max} {
    set re "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $re $text -> tmpl vals]} { error "report: no ${kind}_clock_tree_path in $lib" }
    set re "lu_table_template\\($tmpl\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $re $text -> idx]} { error "report: no template $tmpl in $lib" }
    lappend out [pob_interp [split $idx ,] [split $vals ,] $slew]
  }
  return $out
}

proc pob_interp {xs ys x} {
  set n [llength $xs]
  if {$x <= [lindex $xs 0]} { return [lindex $ys 0] }
  for {set i 1} {$i < $n} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == $n - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]; set y0 [lindex $ys [expr {$i - 1}]]; set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
    }
  }
}

# hierarchy clock report, appended to file, libs by corner
proc pob_top_clock_report {file tag libs} {
  set own [pnr_clock_sinks clk]
  if {![dict size $own]} { error "report: no register arrival (is the tree built?)" }
  set o [open $file a]
  puts $o "== $tag: hierarchy"
  set pairs {}
  foreach corner {ss ff} {
    set vals [dict values [dict get $own $corner]]
    set tmin [tcl::mathfunc::min {*}$vals]
    set tmax [tcl::mathfunc::max {*}$vals]
    set tmean [expr {[tcl::mathop::+ {*}$vals] / double([llength $vals])}]
    set pin_max 0.0
    set lo $tmin; set hi $tmax
    foreach inst [lsort [lmap c [get_cells -filter "ref_name == pob_part" *] {get_full_name $c}]] {
      set pin [get_pins $inst/clk]
      set a [pob_pin_arrival $pin $corner]
      if {$a eq ""} { error "report: no clock arrival at $inst/clk" }
      set slew [get_property $pin slew_max]
      lassign [pob_part_internal [dict get $libs $corner] $slew] imin imax
      set fmin [expr {$a + $imin}]; set fmax [expr {$a + $imax}]
      puts $o [format "%s %s clock pin %.1f ps (slew %.1f), partition flops %.1f to %.1f ps" $corner $inst $a $slew $fmin $fmax]
      set pin_max [pob_max $pin_max $a]
      set lo [expr {min($lo, $fmin)}]; set hi [expr {max($hi, $fmax)}]
    }
    puts $o [format "%s top registers %d: %.1f to %.1f ps, mean %.1f ps" $corner [llength $vals] $tmin $tmax $tmean]
    puts $o [format "%s all registers (top and partitions' flops): %.1f to %.1f ps, spread %.1f ps" $corner $lo $hi [expr {$hi - $lo}]]
    lappend pairs ${tag}_${corner}_part_pin_max_ps [format %.1f $pin_max] \
      ${tag}_${corner}_top_mean_ps [format %.1f $tmean] \
      ${tag}_${corner}_hier_spread_ps [format %.1f [expr {$hi - $lo}]]
  }
  close $o
  foreach corner {ss ff} {
    set f [open $file a]; puts $f "-- report_clock_latency -include_internal_latency -scene $corner"; close $f
    report_clock_latency -include_internal_latency -scene $corner -digits 1 >> $file
  }
  return $pairs
}
