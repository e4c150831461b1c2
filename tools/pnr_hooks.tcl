# the layout scripts call these names, so that another router needs only new bodies

# clock tree limits: skew and slew at the register pins, in ps, and the slew
# that the leaves aim at (empty: the libraries' own aim)
proc pnr_cts_limits {skew slew {aim {}}} {
  set options [list -max_skew $skew -max_sink_slew $slew]
  if {$aim ne ""} { lappend options -max_slew $aim }
  return $options
}

# global placement that times the ports against the tree still to be built
proc pnr_place_options {} {
  return {-virtual_cts}
}

# weight of area against period in repair (percent of area per 1% of period)
proc pnr_area_weight {percent} {
  set_opt_config -area_per_period $percent
}

# the top's repair leaves crosstalk alone, because no limit asks for it
proc pnr_noise_repair_off {} {
  set_signoff_parts -noise_cures 0
}

# nets kept to a range of layers (LOW-HIGH)
proc pnr_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# clock arrival at the registers: corner -> {pin time}, and the mean of a list
proc pnr_clock_sinks {clock} {
  return [::clock_arrival::sinks $clock]
}
proc pnr_clock_mean {pins} {
  return [::clock_arrival::mean $pins]
}

# routing faults after the detailed route, written to FILE; returns the count
proc pnr_route_faults {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  if {![file exists $file]} { return 0 }
  set f [open $file]
  set count [regexp -all {violation type} [read $f]]
  close $f
  return $count
}

# the router's last repair of the faults that are left; returns the count
proc pnr_repair_route {} {
  return [finish_route]
}

# open or broken wires of the routed design
proc pnr_wiring_faults {} {
  return [check_wiring]
}

# extraction for the timer
proc pnr_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# GDS with the kit's cells as instances; masters matching EMPTY may lack a
# layout (the SRAM model)
proc pnr_write_gds {file layer_map cell_gds empty} {
  write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty $file
}

# rounds of repair on the routed design's own extraction, each routed and
# extracted again, until timing and limits are met or a round gains nothing
proc pnr_repair_routed {rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
