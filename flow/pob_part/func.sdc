# units ps and fF (block implementation specification, Targets)
# The sign-off helper wants clocks, uncertainty, derates, case analysis and
# loads ahead of the port delays.

# setting from a Tcl variable, else the environment
proc pob_sdc_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set mode [pob_sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} { error "pob_part SDC: SIGNOFF_MODE is '$mode'; func or shift" }

# The flow can leave scan_en free (POB_SCAN_EN_FREE = 1), so that its hold
# repair sees the scan paths and the registers behind the clock gates, which
# the case analysis would hold. Sign-off never sets it.
set scan_free [pob_sdc_setting POB_SCAN_EN_FREE 0]

# The timing views are written without port drivers (POB_VIEWS = 1), because
# the clock port's driver would count into every arc of the view. Sign-off
# never sets it.
set views [pob_sdc_setting POB_VIEWS 0]

# clock, 900 MHz core and 100 MHz shift
if {$mode eq "func"} { set period 1111 } else { set period 10000 }
create_clock -name clk -period $period [get_ports clk]

# uncertainty at every corner
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ocv derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram_256x128 has one view for all corners, taken as typical, so it gets
# 10% derates.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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
if {!$views} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers (DR-7).
# Every port is registered at the partition edge, and the partition owns
# 250 ps of each cycle at a port (2,500 ps in shift), which leaves
# 1111 - 30 - 250 = 831 ps outside. The least delay is 0, because a
# neighbour's data can change at the mean arrival.
if {$mode eq "func"} { set outside 831 } else { set outside 7470 }

source /opt/signoff/sdc.tcl
# Sign-off times one corner a session, from the register nearest that
# corner's mean. The flow loads ss and ff together, where at_mean_arrival
# takes one register for both, and it read the fast corner's port holds up to
# 4.5 ps better than sign-off. With POB_CORNER_REFS the flow takes the slow
# corner's register and gives the least delays the fast corner's offset from
# it. Sign-off never sets POB_CORNER_REFS.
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
