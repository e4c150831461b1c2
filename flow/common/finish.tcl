# routing violations by the router's own check
proc pob_route_violations {file} {
  return [pnr_route_faults $file]
}

# fill every row (signoff, decks: asap7)
proc pob_fill {} {
  filler_placement $::POB(fillers)
  global_connect
}

# final files, extraction and timing at SS and FF
# The database and DEF are written first, because extraction drops the
# router's patches (signoff, layout).
proc pob_write_final {dir stage} {
  set pairs [list wiring_faults [pnr_wiring_faults]]
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog $dir/final.v
  # layer map and kit cells as instances (signoff, decks: asap7)
  # fakeram has no layout and stays a black box.
  set plat $::POB(plat)
  pnr_write_gds $dir/final.gds $plat/KLayout/asap7.lyt [lmap vt $::POB(vts) {string cat $plat/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}] {fakeram.*}
  pnr_extract $plat/rcx_patterns.rules
  lappend pairs {*}[pob_vt_share]
  lappend pairs {*}[pob_timing_report $stage [pob_part_classes]]
  report_design_area > $dir/reports/${stage}_area.txt
  return $pairs
}
