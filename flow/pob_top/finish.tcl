source [file dirname [file normalize [info script]]]/../common/finish.tcl

# The database and DEF are written first, because extraction drops the
# router's patches (signoff, layout). part_gds is the partition's routed GDS,
# whose top cell pob_part stands for each u_partN.
proc pob_top_write_final {dir stage part_gds} {
  set pairs [list wiring_faults [pnr_wiring_faults]]
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog $dir/final.v
  # layer map, kit cells as instances, partition GDS (signoff, decks: asap7)
  # fakeram has no layout and stays a black box.
  set plat $::POB(plat)
  pnr_write_gds $dir/final.gds $plat/KLayout/asap7.lyt [concat [lmap vt $::POB(vts) {string cat $plat/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}] [list $part_gds]] {fakeram.*}
  pnr_extract $plat/rcx_patterns.rules
  lappend pairs {*}[pob_vt_share]
  lappend pairs {*}[pob_timing_report $stage [pob_top_classes]]
  report_design_area > $dir/reports/${stage}_area.txt
  return $pairs
}
