# The top's constraints in the flow, from the clock tree on: the common ones
# (flow/common/stage.tcl: scan_en free, its own paths cut, clocks
# propagated once the tree stands) and one cut of the flow's own.
#
# The SDC gives every scan port a delay on clk. The top's last chain is on
# reg_clk (one clock domain a chain), so its scan_in and scan_out paths cross
# between the clocks and take the crossing's bound of 1,111 ps after a port
# delay of 500 ps (5,000 in shift): a miss of 511 ps that no repair mends
# (first run of this stage), and a false one, since the chain shifts on
# reg_clk alone. The flow cuts those ports' paths to and from reg_clk; the
# SDC's fix (the reg_clk chain's ports on reg_clk) is the constraints'.
proc pob_top_flow_constraints {built} {
  pob_flow_constraints $built
  pob_top_parts
  set_false_path -from [get_ports scan_in*] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -to [get_ports scan_out*]
}

# Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which the
# platform's *xp* pattern bars for pin access: one gives the delay of two to
# four plain buffers, and the top's cells are bounded (30,000, the locked
# limit; closing notes, asap7: hold buffers halved with them freed).
# pob_hold_repair frees them for the call alone.
proc pob_hold_repair {margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [pob_dont_use]
}

# The router's repair buffers nets into and over hardened blocks for sharper
# edges against crosstalk, which no limit of the project asks for: at the
# global route it put 13,277 buffers on 11,601 nets of the top (route stage),
# past the top's 30,000 cells. Off at every stage of the top.
proc pob_top_parts {} {
  pnr_noise_repair_off
}

# Late less early clock arrival (ps) at the slow corner's port reference
# register of a clock (pob_port_refs). The flow's timer takes that
# register's early arrival for the setup check of an output, where sign-off
# takes its late one, so the outputs' max delays in the flow are less by
# this much (func.sdc).
proc pob_ref_spread {clock} {
  set pin [lindex $::pob_port_refs_log($clock) 2]
  set corner [lindex $::pob_port_refs_log($clock) 1]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set at [string first "($clock ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    error "constraints: no clock arrival at $pin"
  }
  return [expr {$late - $early}]
}
