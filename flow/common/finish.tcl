# End of a routed stage (route, ECO): router violations, fill, and the final
# database, DEF, netlist and GDS, then timing on extracted wires.

# Violations of the routed design by the router's own checker; writes them to
# FILE and returns the count.
proc pob_route_violations {file} {
  return [pnr_route_faults $file]
}

# Filler cells in every gap of the rows (signoff, decks: asap7 fills every
# row); their supply pins join the nets.
proc pob_fill {} {
  filler_placement $::POB(fillers)
  global_connect
}

# Writes DIR/final.{odb,def,v,gds}, then extracts and times the layout at SS
# and FF. The database and DEF come first: extraction drops the router's
# patches (signoff, layout). Returns summary pairs.
proc pob_write_final {dir stage} {
  set pairs [list wiring_faults [pnr_wiring_faults]]
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog $dir/final.v
  # The platform's layer map (from its .lyt), the kit's cells as instances
  # (signoff, decks: asap7); fakeram has no layout and stays a black box.
  set plat $::POB(plat)
  pnr_write_gds $dir/final.gds $plat/KLayout/asap7.lyt [lmap vt $::POB(vts) {string cat $plat/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}] {fakeram.*}
  pnr_extract $plat/rcx_patterns.rules
  lappend pairs {*}[pob_vt_share]
  lappend pairs {*}[pob_timing_report $stage [pob_part_classes]]
  report_design_area > $dir/reports/${stage}_area.txt
  return $pairs
}
