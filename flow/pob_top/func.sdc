# Timing constraints of the top pob_top, in ps and fF (ASAP7).
# One file serves both modes. The mode comes from SIGNOFF_MODE (a Tcl variable,
# else the environment): func (the default) or shift. Port budgets: block
# implementation specification, Targets; project specification, section 3;
# port budgets document.
#
# Order as signoff's helper wants it: clocks, uncertainty and derates, case
# analysis, drivers and loads, then the port delays counted from the mean clock
# arrival at the registers (DR-7), then the exceptions.

# A setting comes from a Tcl variable of its name, else from the environment.
proc pob_sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [pob_sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} { error "pob_top SDC: SIGNOFF_MODE is '$mode'; func or shift" }

# The flow may leave scan_en free (POB_SCAN_EN_FREE = 1), so that its hold repair
# sees the scan paths and the registers behind the clock gates, whose SE the
# case analysis would hold. Sign-off never sets it.
set scan_free [pob_sdc_setting POB_SCAN_EN_FREE 0]

# Core clock 900 MHz (1111 ps), register-port clock 200 MHz (5,000 ps);
# scan shift 100 MHz (10,000 ps) on both.
if {$mode eq "func"} {
    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}

# Uncertainty: setup 30 ps, hold 8 ps, at every corner (hold is checked at SS and FF).
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# OCV: 5% early and late on cells and nets, at every corner. The partitions'
# views have all three corners, so they take the same 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode (project specification, section Clocking): scan_en selects the scan path of
# every flop and opens every clock gate.
if {!$scan_free && $mode eq "func"} {
    # Functional mode: scan_en is held at 0.
    set_case_analysis 0 [get_ports scan_en]
}
if {!$scan_free && $mode eq "shift"} {
    # Scan shift: scan_en is held at 1.
    set_case_analysis 1 [get_ports scan_en]
}

# Outside driver and load of every port, clocks too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays (block implementation specification, Targets), counted from the
# mean clock arrival at the registers (DR-7). The least delay is 0 at every port.
# Scan ports have no budget there: the port budgets document gives them 500 ps
# in functional mode. In shift mode every port gets half the period, 5,000 ps.
source /opt/signoff/sdc.tcl
# Sign-off times one corner a session and counts from the register nearest
# that corner's mean. The flow loads ss and ff in one session, where
# at_mean_arrival takes one register for both. In the flow
# (POB_CORNER_REFS), pob_port_refs gives the slow corner's register, and the
# fast corner's register's offset from it, which the least delays take.
# Sign-off never sets POB_CORNER_REFS.
# The flow's timer also takes the reference register's early arrival for an
# output's setup check, where sign-off takes the late one: in the flow the
# outputs' max delays are less by the gap (pob_ref_spread).
if {[info exists ::POB_CORNER_REFS] && $::POB_CORNER_REFS} {
    set_propagated_clock [all_clocks]
    lassign [pob_port_refs clk] at_clk dmin_clk
    lassign [pob_port_refs reg_clk] at_reg dmin_reg
    set late_clk [pob_ref_spread clk]
    set late_reg [pob_ref_spread reg_clk]
} else {
    set at_clk [at_mean_arrival clk]
    set at_reg [at_mean_arrival reg_clk]
    set dmin_clk 0
    set dmin_reg 0
    set late_clk 0
    set late_reg 0
}

set gc_in   [get_ports {gc*_vld gc*_data* gc*_sb*}]
set gc_out  [get_ports {gc*_crd*}]
set clk_in  [get_ports {asg_vld asg_seq* asg_cl* ras_rdy}]
set clk_out [get_ports {asg_rdy ras_vld ras_data* ras_sb*}]
# One clock domain a chain: the top's last chain (scan_in and scan_out at the
# highest index) shifts on reg_clk, every other chain on clk (project package,
# NT).
set nc [llength [get_ports scan_in*]]
set chains_clk {}
for {set i 0} {$i < $nc - 1} {incr i} { lappend chains_clk $i }
set scan_in [get_ports [concat scan_en [lmap i $chains_clk {format {scan_in[%d]} $i}]]]
set scan_out [get_ports [lmap i $chains_clk {format {scan_out[%d]} $i}]]
set scan_in_reg [get_ports [format {scan_in[%d]} [expr {$nc - 1}]]]
set scan_out_reg [get_ports [format {scan_out[%d]} [expr {$nc - 1}]]]
set reg_in  [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]

if {$mode eq "func"} {
    set d(gc_in) 445;  set d(gc_out) 610
    set d(clk_in) 500; set d(clk_out) 500
    set d(scan_in) 500; set d(scan_out) 500
    set d(reg_in) 2500; set d(reg_out) 2500
} else {
    foreach k {gc_in gc_out clk_in clk_out scan_in scan_out reg_in reg_out} { set d($k) 5000 }
}
# The ECO may also hold the clk ports to the block's flat mean, which the
# partitions' flops pull away from the top's own (POB_FLAT_GAP: output max
# and min, input max and min, ps, each only ever harder).
lassign {0 0 0 0} out_max out_min in_max in_min
if {[info exists ::POB_FLAT_GAP]} { lassign $::POB_FLAT_GAP out_max out_min in_max in_min }
foreach k {gc_in clk_in scan_in} {
    set_input_delay {*}$at_clk -max [expr {$d($k) + $in_max}] [set $k]
    set_input_delay {*}$at_clk -min [expr {$dmin_clk - $in_min}] [set $k]
}
foreach k {gc_out clk_out scan_out} {
    set_output_delay {*}$at_clk -max [expr {$d($k) - $late_clk + $out_max}] [set $k]
    set_output_delay {*}$at_clk -min [expr {-$dmin_clk - $out_min}] [set $k]
}
set_input_delay {*}$at_reg -max $d(reg_in) $reg_in
set_input_delay {*}$at_reg -min $dmin_reg $reg_in
set_output_delay {*}$at_reg -max [expr {$d(reg_out) - $late_reg}] $reg_out
set_output_delay {*}$at_reg -min [expr {-$dmin_reg}] $reg_out
set_input_delay {*}$at_reg -max $d(scan_in) $scan_in_reg
set_input_delay {*}$at_reg -min $dmin_reg $scan_in_reg
set_output_delay {*}$at_reg -max [expr {$d(scan_out) - $late_reg}] $scan_out_reg
set_output_delay {*}$at_reg -min [expr {-$dmin_reg}] $scan_out_reg

# Exceptions. Bound: one core cycle, 1111 ps, in both modes.
set bound 1111

# rst_n is asynchronous at the pin (specification, section 3): two flops
# synchronise it into each domain. Its delay to them is bounded, without hold.
set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n]
# rst_n: no hold check into the synchronisers (asynchronous input).
set_false_path -hold -from [get_ports rst_n]

# reg_clk is asynchronous to clk (Targets). The register port crosses by a
# request toggle through two flops, with the held request fields qualified by
# it (specification, 9.1): bounded to one core cycle, clock latency left out.
set_max_delay -ignore_clock_latency $bound -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge toggle and the held read data cross back the same way.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
