source flow/pob_part/setup.tcl
source flow/common/stage.tcl

set mode [pob_env SIGNOFF_MODE func]
set report $::DIR/reports/place_checks_$mode.txt
file delete $report

pob_read_lefs
pob_read_corners
read_db $::DIR/place.odb
# failing cases break the design here
if {[pob_env POB_CHECK_EDIT ""] ne ""} { source $::env(POB_CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints
utl::teeStringBegin
if {[catch {read_sdc $::env(POB_SDC)} message]} { puts "read_sdc: $message" }
set text [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]|^read_sdc: } $text]
lappend faults sdc_warnings $sdc_warnings

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set text [utl::teeStringEnd]
set setup_warnings [regexp -all -line {^Warning: } $text]
lappend faults check_setup $setup_warnings

# placement
set placement_report $::DIR/reports/check_placement_$mode.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts "check_placement: $message"
  set placement_faults 1
  if {[file exists $placement_report]} {
    set f [open $placement_report]
    set placement_faults [expr {max(1, [regexp -all -line {^\s*\S} [read $f]])}]
    close $f
  }
} else {
  set placement_faults 0
}
lappend faults placement $placement_faults

# macros must be placed and fixed, inside the die, on the manufacturing
# grid and clear of each other.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "macro $name: status [$inst getPlacementStatus]"
    incr macro_faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro $name: outside the die"
    incr macro_faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro $name: origin ($x $y) off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    if {[$other getName] <= $name} { continue }
    set ob [$other getBBox]
    if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if {[llength $macros] != 4} {
  puts "macros: [llength $macros], not 4"
  incr macro_faults
}
lappend faults macros $macro_faults

# every supply pin of every instance must be on a supply net of its own
# kind in the placed database as written, and both nets must form one grid.
# Nothing is connected here, so a pin that the flow left open is counted.
set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$supply_faults < 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
      incr supply_faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::DIR/reports/power_grid_$net.rpt} message]} {
    puts "check_power_grid $net: $message"
    incr supply_faults
  }
}
lappend faults supply $supply_faults

set total 0
set o [open $report w]
puts $o "mode $mode"
foreach {check count} $faults {
  puts $o "$check $count"
  incr total $count
}
puts $o "verdict [expr {$total ? "FAIL" : "PASS"}]"
close $o
puts [exec cat $report]
exit [expr {$total ? 1 : 0}]
