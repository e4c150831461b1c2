set here [file dirname [file normalize [info script]]]
source $here/../$::env(POB_LEVEL)/setup.tcl
source $here/stage.tcl
source $here/eco_cones.tcl

# netlist alone, with the partition as a block at the top
if {$::LVL(name) eq "pob_top"} {
  pob_read_lefs [list $::env(POB_PART_LEF)]
  pob_read_corner SS [list $::env(POB_PART)/pob_part_SS.lib]
} else {
  pob_read_lefs
  pob_read_corner SS
}
read_verilog $::env(POB_NETLIST)
link_design $::LVL(name)

# The revision's own netlist gives its registers and their clocks. The new
# one is compared with them, and its changed endpoints' cones are written.
set out $::env(POB_ECO_OUT)
if {[info exists ::env(POB_ECO_REFERENCE)]} {
  set pairs [eco_cones_write $::env(POB_ECO_REFERENCE) $::env(POB_ECO_DIFF) $out $::DIR/reports/eco1_changes.txt]
  pob_summary $::DIR/reports/eco1_cones_summary.txt $pairs
} else {
  eco_write_endpoints $out [eco_endpoints]
}
