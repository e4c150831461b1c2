# units ps and fF (block implementation specification, Targets)
# The sign-off helper wants clocks, uncertainty, derates, case analysis and
# loads ahead of the port delays, and the exceptions last.

# setting from a Tcl variable, else the environment
proc pob_sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [pob_sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} { error "pob_top SDC: SIGNOFF_MODE is '$mode'; func or shift" }

# The flow can leave scan_en free (POB_SCAN_EN_FREE = 1), so that its hold
# repair sees the scan paths and the registers behind the clock gates, which
# the case analysis would hold. Sign-off never sets it.
set scan_free [pob_sdc_setting POB_SCAN_EN_FREE 0]

# clocks, 900 MHz core and 200 MHz register port, 100 MHz in shift
if {$mode eq "func"} {
    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}

# uncertainty at every corner
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# ocv derates
# The partitions' views have all three corners, so they take the same 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode (project specification, section Clocking)
if {!$scan_free && $mode eq "func"} {
    # functional mode holds scan_en at 0
    set_case_analysis 0 [get_ports scan_en]
}
if {!$scan_free && $mode eq "shift"} {
    # scan shift holds scan_en at 1
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers (DR-7), with
# a least delay of 0 (block implementation specification, Targets). Scan
# ports get 500 ps in functional mode (port budgets document), and in shift
# every port gets half the period.
source /opt/signoff/sdc.tcl
# Sign-off times one corner a session, from the register nearest that
# corner's mean. The flow loads ss and ff together, where at_mean_arrival
# takes one register for both. With POB_CORNER_REFS the flow takes the slow
# corner's register and gives the least delays the fast corner's offset from
# it. Sign-off never sets POB_CORNER_REFS.
# The flow's timer also takes the reference register's early arrival for an
# output's setup check where sign-off takes the late one, so the flow lowers
# the outputs' max delays by that gap (pob_ref_spread).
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
# The top's last chain (highest index) shifts on reg_clk and every other
# chain on clk, one clock domain a chain (project package, NT).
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
# The ECO can also hold the clk ports to the block's flat mean, which the
# partitions' flops pull away from the top's own (POB_FLAT_GAP, ps). Each
# term only ever makes a delay harder.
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

# exceptions, bounded by one core cycle in both modes
set bound 1111

# rst_n is asynchronous at the pin, and two flops synchronise it into each
# domain (specification, section 3). Its delay to them is bounded.
set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n]
# no hold into the synchronisers
set_false_path -hold -from [get_ports rst_n]

# reg_clk is asynchronous to clk (Targets). The register port crosses by a
# request toggle through two flops, and the held request fields are
# qualified by it (specification, 9.1). The crossing is bounded to one core
# cycle with the clock latency left out.
set_max_delay -ignore_clock_latency $bound -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge toggle and the held read data cross back the same way.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check, reg_clk to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check, clk to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
