# End of a routed top stage (route, ECO): the final database, DEF, netlist and
# GDS with the partitions' layout merged, then timing on extracted wires.
# The top's own copy of the common finish (flow/common/finish.tcl, the
# partition's): its GDS takes the partition's layout as a cell, and its
# timing classes are the top's.
source [file dirname [file normalize [info script]]]/../common/finish.tcl

# Writes DIR/final.{odb,def,v,gds}. The database and DEF come first:
# extraction drops the router's patches (signoff, layout). part_gds is the
# partition's routed GDS, whose top cell pob_part stands for each u_partN.
proc pob_top_write_final {dir stage part_gds} {
  set pairs [list wiring_faults [pnr_wiring_faults]]
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog $dir/final.v
  # The platform's layer map, the kit's cells as instances (signoff, decks:
  # asap7), the partition's GDS; fakeram has no layout and stays a black box.
  set plat $::POB(plat)
  pnr_write_gds $dir/final.gds $plat/KLayout/asap7.lyt [concat [lmap vt $::POB(vts) {string cat $plat/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}] [list $part_gds]] {fakeram.*}
  pnr_extract $plat/rcx_patterns.rules
  lappend pairs {*}[pob_vt_share]
  lappend pairs {*}[pob_timing_report $stage [pob_top_classes]]
  report_design_area > $dir/reports/${stage}_area.txt
  return $pairs
}
