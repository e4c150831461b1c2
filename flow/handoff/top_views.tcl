# One corner a session, as for the partition, because with several corners
# loaded every view takes the slow corner's clock-to-output.
source [file dirname [file normalize [info script]]]/../pob_top/setup.tcl
source [file dirname [file normalize [info script]]]/../../tools/pnr_hooks.tcl
set_thread_count $::POB(threads)

set corner $::env(POB_CORNER)
set out $::env(POB_OUT)
foreach lib [concat [pob_libs $corner] $::env(POB_PART_VIEWS)/pob_part_$corner.lib] { read_liberty $lib }
read_db $::env(POB_DB)

# The top's SDC sets a driver on every input, clocks too, and
# write_timing_model would count the clock driver into every arc. The drivers
# are dropped while the SDC is read, as POB_VIEWS does in the partition's SDC.
rename set_driving_cell pob_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(POB_SDC)
rename set_driving_cell {}
rename pob_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

source $::POB(plat)/setRC.tcl
set_routing_layers -signal $::LVL(sig_layers) -clock $::LVL(clk_layers)
pnr_extract $::POB(plat)/rcx_patterns.rules

write_timing_model -library_name pob_top_$corner -cell_name pob_top $out/pob_top_$corner.lib
# Abstract with the slow corner, supply pins on the M7 straps. The stock
# abstract obstructs every layer over the pins too, so each signal pin gets
# an open slot as in the partition's abstract.
if {$corner eq "SS"} {
  source [file dirname [file normalize [info script]]]/../pob_part/abstract.tcl
  write_abstract_lef -bloat_occupied_layers $out/pob_top_stock.lef
  lassign [pob_write_abstract $out/pob_top_stock.lef $out/pob_top.lef 0.024 0.072] slots rects
  file delete $out/pob_top_stock.lef
  puts "abstract: $slots pin slots, $rects obstruction rectangles"
}
