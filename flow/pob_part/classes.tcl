set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/../common/clock.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/final.odb
set so $::env(POB_SO)
foreach {corner file} {ss SS ff FF} { read_spef -corner $corner $so/parasitics/$file.spef }

# reject a SPEF of another layout, which leaves drivers unannotated. A
# driver whose net has no load (an adder's unused carry) has no wire, so no
# extraction annotates it, and it is not counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $text -> none] || ![regexp {Found (\d+) partially} $text -> part]} {
  error "classes: unreadable parasitic annotation report: $text"
}
set listed 0
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "classes: no pin or port $name, as the annotation report names it" }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {![llength $loads]} { incr unloaded }
}
if {$listed != $none + $part} {
  error "classes: the annotation report lists $listed drivers, its counts give [expr {$none + $part}]"
}
if {$none + $part - $unloaded > 0} {
  error "classes: $none drivers without and $part with partial parasitics ($unloaded of them with no load): $so is not this layout's sign-off"
}

# functional mode, scan_en at 0
set ::clock_tree_built 1
set ::POB_CORNER_REFS 1
read_sdc $::env(POB_SDC)
set ::POB_CORNER_REFS 0
set_propagated_clock [all_clocks]

# sign-off slack by check and endpoint, ns
proc so_slacks {file} {
  if {![file isfile $file]} { error "classes: no sign-off timing facts in $file" }
  set f [open $file]
  set d [dict create]
  while {[gets $f line] >= 0} {
    set cols [split $line "\t"]
    if {[lindex $cols 0] ne "slack"} { continue }
    lassign $cols - side check - slack end
    set key [lindex $check end],$end
    if {![dict exists $d $key] || $slack < [dict get $d $key]} { dict set d $key $slack }
  }
  close $f
  if {![dict size $d]} { error "classes: no slack rows in $file" }
  return $d
}
set so_slack [dict create setup [so_slacks $so/timing/func/SS/sta.tsv] hold [so_slacks $so/timing/func/FF/sta.tsv]]

set out [open $::DIR/reports/classes.txt w]
set paths $::DIR/reports/classes_paths.txt
file delete -force $paths
puts $out "# sign-off parasitics: $so; slack in ps, func mode"
puts $out [format "%-14s %-6s %8s %9s %7s  %s" class check flow signoff diff "startpoint -> endpoint"]
# link table to the drain, first half of the pointer chase
set links {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_alloc.g_lt*.nx_r* [get_full_name [$pin instance]]]} { lappend links $pin }
}
if {![llength $links]} { error "classes: no link table register (u_alloc.g_lt*.nx_r)" }
set classes [linsert [pob_part_classes] 0 link_read [list -from $links -to [pob_unit_data_pins u_drain.]]]

foreach {name sel} $classes {
  foreach {check corner delay} {setup ss max hold ff min} {
    set ends [find_timing_paths {*}$sel -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
      puts $out [format "%-14s %-6s %8s" $name $check none]
      continue
    }
    set end [lindex $ends 0]
    set pin [get_property $end endpoint]
    set endname [get_full_name $pin]
    set start [get_full_name [get_property $end startpoint]]
    set flow [expr {[$end slack] * 1e12}]
# worst path to the endpoint from any start
    set worst [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] 0]
    set flow_end [expr {[$worst slack] * 1e12}]
    set key $check,$endname
    if {[dict exists $so_slack $check $key]} {
      set signoff [expr {[dict get $so_slack $check $key] * 1e3}]
      set diff [format %+.1f [expr {$flow_end - $signoff}]]
      set signoff [format %.1f $signoff]
    } else {
      set signoff none
      set diff -
    }
    puts $out [format "%-14s %-6s %8.1f %9s %7s  %s -> %s" $name $check $flow $signoff $diff $start $endname]
    set f [open $paths a]
    puts $f "== $name $check ($corner)"
    close $f
    report_checks {*}$sel -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1 >> $paths
  }
}
puts $out "# diff: the flow's worst slack at the endpoint less sign-off's"
close $out

# insertion on the same parasitics
file delete -force $::DIR/reports/classes_clock.txt
pob_clock_report $::DIR/reports/classes_clock.txt final
puts [exec cat $::DIR/reports/classes.txt]
