# usage: tclsh tools/netlist_diff.tcl -top T -golden N1 -candidate N2 -out DIR -list FILE
#   [-clock C]... [-hold PORT=0|1]... [-lib FILE]...
# Writes to FILE the register data pins and clock gate inputs at which N2
# differs from N1, one "NAME data" or "NAME input" a line, with registers
# paired by name. Exit 0 when the list is complete, else 4 or the checker's.
package require json
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/env.tcl

array set opt {-top {} -golden {} -candidate {} -out {} -list {} -clock {} -hold {} -lib {}}
foreach {key value} $argv {
  if {![info exists opt($key)]} { puts stderr "netlist_diff: unknown option $key"; exit 4 }
  if {$key in {-clock -hold -lib}} { lappend opt($key) $value } else { set opt($key) $value }
}

# The checker refuses a path through a symbolic link and inputs in its own
# folder. Synthesis appends the inferred cell to a register's name
# ($_DFF_P_, $_SDFF_PP0_), which a new clear moves, so the copies drop it
# and the registers pair by their RTL names.
set out [file normalize $opt(-out)]
set list [file normalize $opt(-list)]
file delete -force $out
file mkdir $out/in
foreach {side path} [list golden $opt(-golden) candidate $opt(-candidate)] {
  set f [open $path]; set text [read $f]; close $f
  regsub -all {\$_[A-Z0-9_]+_ } $text { } text
  set f [open $out/in/$side.v w]; puts -nonewline $f $text; close $f
}
set libs [concat [pob_libs SS] [lmap lib $opt(-lib) {file normalize $lib}]]

set quoted [lmap lib $libs {string cat ' $lib '}]
set job [open $out/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$opt(-top)'"
puts $job "verilog_design2_top: '$opt(-top)'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "clock: \[[join $opt(-clock) {, }]\]"
if {[llength $opt(-hold)]} {
  puts $job "constants: {[join [lmap h $opt(-hold) {string map {= {: }} $h}] {, }]}"
}
if {[llength $opt(-clock)] > 1} { puts $job "control_rule: off" }
puts $job "max_reported_differences: 100000"
puts $job "report_json: report.json"
puts $job "log_file: eq.log"
puts $job "budget_wall_s: 1200"
puts $job "threads: $::POB(threads)"
close $job

# exit 0 is no difference and 1 a list of them; anything else is no answer
cd $out
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} result options]
set code 0
if {$status} {
  set code 5
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
if {$code ni {0 1}} { puts stderr "netlist_diff: no answer (exit $code), see $out/run.log"; exit $code }

set f [open report.json]; set report [json::json2dict [read $f]]; close $f
set points {}
if {$code == 1} {
  if {![dict exists $report diagnosis]} { puts stderr "netlist_diff: the report lists no points"; exit 4 }
  set diagnosis [dict get $report diagnosis]
  set failing [dict get $diagnosis failing]
  if {[dict get $diagnosis undecided] > 0 || [llength $failing] != [dict get $diagnosis failing_found]} {
    puts stderr "netlist_diff: [dict get $diagnosis undecided] points undecided, [llength $failing] of [dict get $diagnosis failing_found] listed"
    exit 4
  }
  foreach point $failing {
    set name [dict get $point candidate]
    if {![regexp {^(.*):(data|input)$} $name -> reg pin]} {
      puts stderr "netlist_diff: point $name is neither a register's data nor a gate's input"
      exit 4
    }
    lappend points "$reg $pin"
  }
}
set f [open $list w]
foreach p [lsort -unique $points] { puts $f $p }
close $f
puts "netlist_diff: $opt(-top) [llength [lsort -unique $points]] points differ (exit $code)"
exit 0
