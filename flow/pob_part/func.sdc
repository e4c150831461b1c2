# Timing constraints of the partition pob_part, in ps and fF (ASAP7).
# One file serves both modes. The mode comes from SIGNOFF_MODE (a Tcl variable,
# else the environment): func (the default) or shift. Port budgets: port budgets
# document. Limits: block implementation specification, Targets; project
# specification, sections Clocking and Ports of pob_part.
#
# Order as signoff's helper wants it: clocks, uncertainty and derates, case
# analysis, drivers and loads, then the port delays counted from the mean clock
# arrival at the registers.

# A setting comes from a Tcl variable of its name, else from the environment.
proc pob_sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [pob_sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} { error "pob_part SDC: SIGNOFF_MODE is '$mode'; func or shift" }

# The flow may leave scan_en free (POB_SCAN_EN_FREE = 1), so that its hold repair
# sees the scan paths and the registers behind the clock gates, whose SE the
# case analysis would hold. Sign-off never sets it.
set scan_free [pob_sdc_setting POB_SCAN_EN_FREE 0]

# The partition's timing views are written without port drivers
# (POB_VIEWS = 1): the clock port's driver would count into every arc of the
# view. Sign-off never sets it.
set views [pob_sdc_setting POB_VIEWS 0]

# Core clock 900 MHz (1111 ps); scan shift 100 MHz (10,000 ps).
if {$mode eq "func"} { set period 1111 } else { set period 10000 }
create_clock -name clk -period $period [get_ports clk]

# Uncertainty: setup 30 ps, hold 8 ps, at every corner (hold is checked at SS and FF).
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV: 5% early and late on cells and nets, at every corner.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram_256x128 has one view for all corners, taken as typical: 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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
if {!$views} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
set_load 5 [all_outputs]

# Port delays, counted from the mean clock arrival at the partition's registers
# (DR-7). Every port is registered at the partition edge, so the partition owns
# 250 ps of each cycle at a port (pin to port register, or port register to
# pin, setup and clock-to-output included) and the top's wires the rest:
# 1111 - 30 - 250 = 831 ps. In shift mode the partition owns 2,500 ps:
# 10,000 - 30 - 2,500 = 7,470 ps. The least delay is 0: a neighbour's data may
# change at the mean arrival, and the partition holds against that.
if {$mode eq "func"} { set outside 831 } else { set outside 7470 }

source /opt/signoff/sdc.tcl
# Sign-off times one corner a session and counts from the register nearest
# that corner's mean. The flow loads ss and ff in one session, where
# at_mean_arrival takes one register for both, and read the fast corner's
# port holds up to 4.5 ps better than sign-off (partition ECO on the spread
# north pins). In the flow (POB_CORNER_REFS), pob_port_refs gives the slow
# corner's register, and the fast corner's register's offset from it, which
# the least delays take. Sign-off never sets POB_CORNER_REFS.
if {[info exists ::POB_CORNER_REFS] && $::POB_CORNER_REFS} {
    lassign [pob_port_refs clk] at dmin
} else {
    set at [at_mean_arrival clk]
    set dmin 0
}

set inputs [get_ports {rst_n scan_en scan_in* gc_vld gc_data* gc_sb* ann_vld ann_seq*
                       gnt_vld gnt_seq* drn_stop cfg_en cfg_rsv*}]
set outputs [get_ports {scan_out* gc_crd* drn_vld drn_data* drn_sb* sts_beat sts_drop sts_trunc}]
set_input_delay {*}$at -max $outside $inputs
set_input_delay {*}$at -min $dmin $inputs
set_output_delay {*}$at -max $outside $outputs
set_output_delay {*}$at -min [expr {-$dmin}] $outputs
