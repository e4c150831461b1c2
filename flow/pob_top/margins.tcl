set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/timing.tcl
source $here/constraints.tcl

set mode $::env(POB_MODE)
set so $::env(POB_SO)
foreach f [list $so/layout/final.v $so/parasitics/SS.spef $so/parasitics/FF.spef] {
  if {![file exists $f]} { puts "ERROR: margins: missing $f"; exit 1 }
}
set P $::env(POB_PART)
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_verilog $so/layout/final.v
link_design pob_top
read_spef -corner ss $so/parasitics/SS.spef
read_spef -corner ff $so/parasitics/FF.spef
set ::SIGNOFF_MODE $mode
pob_top_flow_constraints 1

# classes
proc regs {pattern} { return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"] }
proc data {pattern} { return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name != CLK && name != SE && name != SI"] }
set parts [get_cells -filter "ref_name == pob_part" *]
set drain {}; set grant {}
foreach c $parts {
  foreach p [get_pins -quiet [get_full_name $c]/*] {
    set n [get_property $p name]
    if {[regexp {^(drn_data|drn_sb|drn_vld)} $n]} { lappend drain $p }
    if {[regexp {^(gnt_|ann_)} $n]} { lappend grant $p }
  }
}
set ins {}
foreach p [all_inputs] { if {[get_full_name $p] ni {clk reg_clk}} { lappend ins $p } }
set classes [list \
  drain_wires   [list -from $drain] \
  grant_wires   [list -to $grant] \
  merge         [list -from [regs u_merge*]] \
  assignment    [list -to [data u_asg*]] \
  register_port [list -to [data u_regs*]] \
  port_in       [list -from $ins] \
  port_out      [list -to [all_outputs]] \
]

set out $::DIR/reports/margins_$mode.txt
set o [open $out w]
puts $o "worst path by class, mode $mode: [file normalize $so]"
puts $o [format "%-14s %12s %12s %12s" class ss_setup_ps ff_hold_ps ss_hold_ps]
set pairs [list mode $mode]
foreach {name sel} $classes {
  set s [pob_class_slack ss max {*}$sel]
  set h [pob_class_slack ff min {*}$sel]
  set hs [pob_class_slack ss min {*}$sel]
  if {$s eq "none" && $h eq "none"} { puts "ERROR: margins: class $name matches no path"; exit 1 }
  puts $o [format "%-14s %12s %12s %12s" $name $s $h $hs]
  lappend pairs ${name}_ss_setup_ps $s ${name}_ff_hold_ps $h ${name}_ss_hold_ps $hs
}
close $o
foreach {name sel} $classes {
  foreach {corner delay} {ss max ff min} {
    set f [open $out a]; puts $f "\n-- $name, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner"; close $f
    report_checks {*}$sel -path_delay $delay -corner $corner -fields {slew cap} -digits 1 >> $out
  }
}
pob_summary $::DIR/reports/margins_${mode}_summary.txt $pairs
