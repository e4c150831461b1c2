# usage: tclsh tools/equivalence.tcl -top T -netlist N -stages DIR -out DIR
#   [-clock C]... [-hold PORT=0|1]... [-remove PORT]... [-blackbox M]..., with POB_RTL set
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/env.tcl

array set opt {-top {} -netlist {} -stages {} -out {} -clock {} -hold {} -remove {} -blackbox {}}
foreach {key value} $argv {
  if {![info exists opt($key)]} { puts stderr "equivalence: unknown option $key"; exit 4 }
  if {$key in {-clock -hold -remove -blackbox}} { lappend opt($key) $value } else { set opt($key) $value }
}
foreach key {-top -netlist -stages -out} {
  if {$opt($key) eq ""} { puts stderr "equivalence: $key is required"; exit 4 }
}
foreach path [list $opt(-netlist) $opt(-stages)/hints.lec] {
  if {![file exists $path]} { puts stderr "equivalence: missing $path"; exit 4 }
}

# the check runs in the real path of -out with every input one folder below,
# because the checker refuses paths through a symbolic link and inputs in its
# own working folder
set out [file normalize $opt(-out)]
file delete -force $out
file mkdir $out/in
set libs [pob_libs SS]

# reference from the RTL, without the ports that the netlist drives
# differently (scan outputs)
set command [list gatesyn ref --top $opt(-top) -o $out/in/ref.v --findings $out/findings.txt]
foreach lib $libs { lappend command --lib $lib }
foreach box $opt(-blackbox) { lappend command --blackbox $box }
foreach port $opt(-remove) { lappend command --remove-port $port }
if {[catch {exec {*}$command {*}$::env(POB_RTL) > $out/ref.log 2>@1}]} {
  puts stderr "equivalence: the reference failed, see $out/ref.log"
  exit 4
}

# netlist copy with the removed ports turned into inner wires
set f [open $opt(-netlist)]; set text [read $f]; close $f
foreach port $opt(-remove) {
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  set header [regsub "\[(,\]\\s*$port\\s*(\[,)\])" $header {\1\2}]
  set header [regsub ",\\s*\\)" $header ")"]
  set body [string range $text [expr {$header_end + 1}] end]
  if {![regsub "\\moutput(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]} {
    puts stderr "equivalence: no output $port in $opt(-netlist)"
    exit 4
  }
  set text $header$body
}
set f [open $out/in/netlist.v w]; puts -nonewline $f $text; close $f
file copy $opt(-stages) $out/in/stages

# an x that the RTL leaves open (a read past the end of a table) may take any
# value in the netlist, which golden_x: free would refuse
set golden_x free
set f [open $out/findings.txt]
foreach line [split [read $f] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $f

set quoted [lmap lib $libs {string cat ' $lib '}]
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$opt(-top)'"
puts $job "verilog_design2_top: '$opt(-top)'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $opt(-clock) {, }]\]"
if {[llength $opt(-hold)]} {
  set pairs [lmap h $opt(-hold) {string map {= {: }} $h}]
  puts $job "constants: {[join $pairs {, }]}"
}
if {[llength $opt(-clock)] > 1} { puts $job "control_rule: off" }
puts $job "hints: \['in/stages'\]"
puts $job "report_json: report.json"
puts $job "log_file: eq.log"
puts $job "budget_wall_s: 1200"
puts $job "threads: $::POB(threads)"
close $job

# only exit 0 is a proof, 1 is a difference and 2 no answer
cd $out
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} result options]
set code 0
if {$status} {
  set code 5
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
puts [exec tail -n 5 run.log]
puts "equivalence: $opt(-top) exit $code"
exit $code
