# Stage 4, top placement: scan swap of the top's own flops, global placement
# around the partition abstracts, chains by location (one clock domain a
# chain), repair, detailed placement, placed timing at SS and FF with the
# partitions' views.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/scan.tcl
source $here/../common/timing.tcl
source $here/constraints.tcl

set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corners [list ss $P/pob_part_SS.lib ff $P/pob_part_FF.lib]
read_db $::DIR/floorplan.odb
pob_constraints
pob_top_parts
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)

set swapped [pob_scan_swap]
# Routability-driven as well: the merge's AND-OR packed one column of the
# band over its horizontal tracks (route stage, global route).
global_placement -timing_driven -routability_driven {*}[pnr_place_options] -density $::LVL(density)

# The top's own chains: the scan ports past the partitions' (specification,
# section 3), shared among the clock domains by their flop counts, at least
# one a domain; each domain's chains are balanced by the stitch.
set block [ord::get_db_block]
set part [[ord::get_db] findMaster pob_part]
set S [llength [lsearch -all [lmap m [$part getMTerms] {$m getName}] {scan_in*}]]
set np [llength $::LVL(parts)]
set nc [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
set nt [expr {$nc - $np * $S}]
set domains [pob_scan_domains]
set total 0
dict for {root flops} $domains { incr total [llength $flops] }
set roots [lsort [dict keys $domains]]
if {[llength $roots] > $nt} { puts "ERROR: [llength $roots] clock domains, $nt top chains"; exit 1 }
# Largest remainder share, at least one chain a domain.
set share {}
set left $nt
foreach r $roots { dict set share $r 1; incr left -1 }
while {$left > 0} {
  set best ""; set bestv -1
  foreach r $roots {
    set v [expr {double([llength [dict get $domains $r]]) / [dict get $share $r]}]
    if {$v > $bestv} { set bestv $v; set best $r }
  }
  dict incr share $best; incr left -1
}
set k [expr {$np * $S}]
set all_chains {}
set lengths {}
set over_limit 0
foreach r $roots {
  set chains {}
  for {set c 0} {$c < [dict get $share $r]} {incr c} {
    lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]"]; incr k
  }
  set l [pob_scan_stitch $chains [dict get $domains $r]]
  lappend lengths "$r:[join $l /]"
  lappend all_chains {*}$chains
  # Over 1,500 flops a chain is recorded, not fatal: the port count is the
  # package's (NT), and the summary says which count the flops need.
  if {[tcl::mathfunc::max {*}$l] > 1500} { set over_limit 1 }
}
pob_scan_report $::DIR/reports/scan_chains.txt $all_chains
# Chains that the top's flops need: ceil(1.1 x flops / 1500) a domain.
set need {}
foreach r $roots { lappend need "$r:[expr {int(ceil(1.1 * [llength [dict get $domains $r]] / 1500.0))}]" }

# Every port that switches has a buffer (signoff, electrical), the cluster
# ports' too: each partition's cluster pins stand 0.43 um apart along its
# north edge (partition floorplan), and the buffer stands in the north gap
# under its port. buffer_ports leaves out scan_en, which the functional
# constraints hold at 0: its buffer goes in by hand, and the clock stage,
# with scan_en free, builds its tree.
buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

set pairs [list scan_swapped $swapped top_flops_by_domain [join [lmap r $roots {format %s:%d $r [llength [dict get $domains $r]]}] ,] \
  top_chains $nt top_chain_lengths [join $lengths ,] top_chains_needed [join $need ,] top_chains_within_1500 [expr {!$over_limit}]]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report place [pob_top_classes]]
report_design_area > $::DIR/reports/place_area.txt
pob_save place 1
pob_summary $::DIR/reports/place_summary.txt $pairs
