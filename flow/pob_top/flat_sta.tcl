set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/constraints.tcl

# One session a mode, because the SDC's port delays take a reference pin
# that a session cannot replace.
set mode $::env(POB_MODE)
set so $::env(POB_SO)
set pso $::env(POB_PART_SO)
foreach f [list $so/layout/final.v $pso/layout/final.v $so/parasitics/SS.spef $so/parasitics/FF.spef \
             $pso/parasitics/SS.spef $pso/parasitics/FF.spef] {
  if {![file exists $f]} { puts "ERROR: flat timing: missing $f"; exit 1 }
}

pob_read_lefs
pob_read_corners
read_verilog $pso/layout/final.v
read_verilog $so/layout/final.v
# The partitions stay hierarchical, because read_spef -path needs their ports.
link_design -hier pob_top
set parts {}
foreach name $::LVL(parts) { if {[llength [get_cells -quiet $name]]} { lappend parts $name } }
if {[llength $parts] != 8} { puts "ERROR: flat timing: [llength $parts] partitions linked"; exit 1 }

foreach {corner name} {ss SS ff FF} {
  read_spef -corner $corner $so/parasitics/$name.spef
  foreach p $parts { read_spef -corner $corner -path $p $pso/parasitics/$name.spef }
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# Port delays count from the register nearest each corner's mean, as
# sign-off takes them one corner a session (pob_port_refs). Here the mean
# covers every register of the block, the partitions' flops included.
set ::POB_CORNER_REFS 1
read_sdc $::env(POB_SDC)
set ::POB_CORNER_REFS 0
set_propagated_clock [all_clocks]

set out $::DIR/reports/flat_$mode.txt
set o [open $out w]; puts $o "flat timing, mode $mode: top [file normalize $so], partitions [file normalize $pso]"; close $o
set pairs [list mode $mode partitions [llength $parts]]
foreach {corner delay} {ss max ss min ff min ff max} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  lappend pairs flat_${corner}_${kind}_wns_ps [format %.1f [worst_slack -$delay -corner $corner]]
  lappend pairs flat_${corner}_${kind}_tns_ps [format %.1f [total_negative_slack -$delay -corner $corner]]
  set f [open $out a]; puts $f "-- report_checks -path_delay $delay -corner $corner"; close $f
  report_checks -path_delay $delay -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1 >> $out
}
# clock arrival over every register
# SRAM clock pins are left out, because they are clocked early on purpose.
set sram [lmap c [get_cells -hierarchical -filter "ref_name == $::POB(sram)" *] {get_full_name $c}]
foreach corner {ss ff} {
  set vals {}; set pvals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [get_full_name [$pin instance]]
    if {$inst in $sram} { continue }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} { continue }
    if {[scan [string range $text $at+10 end] %f:%f early late] != 2} { continue }
    set t [expr {($early + $late) / 2.0}]
    lappend vals $t
    if {[string match u_part* $inst]} {
      lappend pvals $t
      set p [lindex [split $inst /] 0]
      if {![info exists latest($p)] || $t > $latest($p)} { set latest($p) $t }
    }
  }
  set mn [tcl::mathfunc::min {*}$vals]; set mx [tcl::mathfunc::max {*}$vals]
  set pin_max 0.0
  set inside_max 0.0
  foreach p $parts {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $p/clk]]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
      puts "ERROR: flat timing: no clock arrival at $p/clk"; exit 1
    }
    if {![info exists latest($p)]} { puts "ERROR: flat timing: no flop of $p timed"; exit 1 }
    set pin [expr {($early + $late) / 2.0}]
    set pin_max [expr {max($pin_max, $pin)}]
    set inside_max [expr {max($inside_max, $latest($p) - $pin)}]
  }
  array unset latest
  lappend pairs flat_${corner}_registers [llength $vals] flat_${corner}_arrival_min_ps [format %.1f $mn] \
    flat_${corner}_arrival_max_ps [format %.1f $mx] flat_${corner}_skew_ps [format %.1f [expr {$mx - $mn}]] \
    flat_${corner}_partition_flops_min_ps [format %.1f [tcl::mathfunc::min {*}$pvals]] \
    flat_${corner}_partition_flops_max_ps [format %.1f [tcl::mathfunc::max {*}$pvals]] \
    flat_${corner}_partition_pin_max_ps [format %.1f $pin_max] \
    flat_${corner}_partition_insertion_max_ps [format %.1f $inside_max]
  set f [open $out a]; puts $f "-- report_clock_skew -corner $corner"; close $f
  report_clock_skew -corner $corner -digits 1 >> $out
}
pob_summary $::DIR/reports/flat_${mode}_summary.txt $pairs

# targets (block implementation specification, Targets; project
# specification, section Clocking)
set fig [dict create {*}$pairs]
set miss {}
if {[dict get $fig flat_ss_setup_wns_ps] < 0} { lappend miss "setup at SS" }
if {[dict get $fig flat_ss_hold_wns_ps] < 0} { lappend miss "hold at SS" }
if {[dict get $fig flat_ff_hold_wns_ps] < 0} { lappend miss "hold at FF" }
foreach corner {ss ff} { if {[dict get $fig flat_${corner}_skew_ps] > 100} { lappend miss "skew at $corner" } }
if {[dict get $fig flat_ss_partition_pin_max_ps] > 250} { lappend miss "insertion to a partition pin at SS" }
if {[dict get $fig flat_ss_partition_insertion_max_ps] > 200} { lappend miss "insertion inside a partition at SS" }
if {[dict get $fig flat_ss_arrival_max_ps] > 450} { lappend miss "insertion to a register at SS" }
set f [open $::DIR/reports/flat_${mode}_summary.txt a]
puts $f "verdict [expr {[llength $miss] ? "MISS: [join $miss {, }]" : "MET"}]"
close $f
if {[llength $miss]} { puts "flat timing $mode: MISS [join $miss {, }]"; exit 1 }
