# The SDC times every chain's ports, the last chain's scan_in and scan_out
# on reg_clk, so the flow repairs them as sign-off reads them.
proc pob_top_flow_constraints {built} {
  pob_flow_constraints $built
  pob_top_parts
}

# Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which the
# platform's *xp* pattern bars for pin access. One gives the delay of two to
# four plain buffers, which halves the hold cells under the top's bound of
# 30,000 cells (closing notes, asap7). They are freed for the call alone.
proc pob_hold_repair {margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [pob_dont_use]
}

# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for. At the global route it
# put 13,277 buffers on 11,601 nets, past the top's 30,000 cells, so it is
# off at every stage of the top.
proc pob_top_parts {} {
  pnr_noise_repair_off
}

# Late less early clock arrival (ps) at a clock's slow-corner port reference
# register (pob_port_refs). The flow's timer takes that register's early
# arrival for an output's setup check where sign-off takes the late one, so
# the flow's output max delays are less by this much (func.sdc).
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
