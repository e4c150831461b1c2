# tclsh tools/mutant_equivalence.tcl -top T -design FILES -mutant FILES -out DIR
#   [-budget SECONDS] [-hold PORT=0|1]... [-reset PORT=0|1] [-reset_cycles N] [-remove PORT]...
# Sequential equivalence of a mutated copy of the RTL with the design: both
# go through gatesyn ref; the mutant's reference is then mapped to Yosys's
# gate cells, which eqcheck takes as a candidate. Registers are free (mode
# reset): both designs start from the reset, with the held inputs at their
# values. Only exit code 0 is a proof: 1 is a difference and 2 no answer.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/env.tcl

array set opt {-top {} -design {} -mutant {} -out {} -budget 600 -hold {} -reset rst_n=0 -reset_cycles 4 -remove {}}
foreach {key value} $argv {
  if {![info exists opt($key)]} { puts stderr "mutant_equivalence: unknown option $key"; exit 4 }
  if {$key in {-hold -remove}} { lappend opt($key) $value } else { set opt($key) $value }
}
foreach key {-top -design -mutant -out} {
  if {$opt($key) eq ""} { puts stderr "mutant_equivalence: $key is required"; exit 4 }
}
foreach path [concat $opt(-design) $opt(-mutant)] {
  if {![file exists $path]} { puts stderr "mutant_equivalence: missing $path"; exit 4 }
}

set out [file normalize $opt(-out)]
file delete -force $out
file mkdir $out/in
set libs [pob_libs SS]

# references of the design and of the mutant
foreach {name files} [list design $opt(-design) mutant $opt(-mutant)] {
  set command [list gatesyn ref --top $opt(-top) -o $out/in/$name.v --findings $out/$name.findings]
  foreach lib $libs { lappend command --lib $lib }
  foreach port $opt(-remove) { lappend command --remove-port $port }
  if {[catch {exec {*}$command {*}$files > $out/$name.ref.log 2>@1}]} {
    puts stderr "mutant_equivalence: the reference of the $name failed, see $out/$name.ref.log"
    exit 4
  }
}

# The candidate may hold no word-level cell and no x: the mutant's reference
# is mapped to gate cells, and its x (reads past the end of a table) are
# tied to 0. The job takes the design's x as any value (golden_x: dont_care).
set cells [lsearch -all -inline -regexp $libs {SEQ_RVT|fakeram}]
set script "read_liberty -lib [join $cells { }]; read_verilog -icells $out/in/mutant.v; hierarchy -top $opt(-top);"
append script " techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $out/in/mutant_gates.v"
if {[catch {exec yosys -q -p $script > $out/map.log 2>@1}]} {
  puts stderr "mutant_equivalence: the mapping of the mutant failed, see $out/map.log"
  exit 4
}

set quoted [lmap lib $libs {string cat ' $lib '}]
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/design.v', 'in/design.v.boxes'\]"
puts $job "  - \['in/mutant_gates.v', 'in/mutant.v.boxes'\]"
puts $job "verilog_design1_top: '$opt(-top)'"
puts $job "verilog_design2_top: '$opt(-top)'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: reset"
puts $job "reset: {[string map {= {: }} $opt(-reset)]}"
puts $job "reset_cycles: $opt(-reset_cycles)"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "fine_cells: both"
puts $job "clock: \[clk\]"
if {[llength $opt(-hold)]} {
  set pairs [lmap h $opt(-hold) {string map {= {: }} $h}]
  puts $job "constants: {[join $pairs {, }]}"
}
puts $job "report_json: report.json"
puts $job "log_file: eq.log"
puts $job "budget_wall_s: $opt(-budget)"
puts $job "threads: $::POB(threads)"
close $job

cd $out
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} result options]
set code 0
if {$status} {
  set code 5
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
if {![catch {exec grep -h -e Verdict -e diagnosis eq.log} lines]} { puts $lines }
puts "mutant_equivalence: $opt(-top) exit $code"
exit $code
