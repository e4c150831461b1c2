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
# Placement is routability-driven as well, because the merge's AND-OR packed
# one column of the band over its horizontal tracks.
global_placement -timing_driven -routability_driven {*}[pnr_place_options] -density $::LVL(density)

# top's own chains (specification, section 3)
# The scan ports past the partitions' are shared among the clock domains by
# flop count, at least one a domain, and the stitch balances each domain.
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
# largest remainder share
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
  # A chain over 1,500 flops is recorded and not fatal, because the port
  # count is the package's (NT). The summary gives the count the flops need.
  if {[tcl::mathfunc::max {*}$l] > 1500} { set over_limit 1 }
}
pob_scan_report $::DIR/reports/scan_chains.txt $all_chains
# chains needed, ceil(1.1 x flops / 1500) a domain
set need {}
foreach r $roots { lappend need "$r:[expr {int(ceil(1.1 * [llength [dict get $domains $r]] / 1500.0))}]" }

# Setup repair removes buffers where a path gains by it, a port's own among
# them: in one layout of the final revision it took rst_n's, and the port
# then met the two synchronisers' flops directly, which sign-off's
# electrical check fails. After the last repair, an input port whose net
# does not end at a single buffer or inverter gets a buffer, and each such
# buffer is dont_touch, so that later stages keep it. Clock ports are left
# to the clock tree. The count goes into the summary.
proc pob_keep_port_buffers {} {
  set clocks {}
  foreach c [all_clocks] { foreach s [get_property $c sources] { lappend clocks [get_full_name $s] } }
  set added {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
      set ref [get_property [get_cells -of_objects $loads] ref_name]
      if {[regexp {^(BUF|INV)} $ref]} continue
    }
    set buf port_keep_[regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -net $net -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name $buf -net_name ${buf}_net
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $cell] != 1 || ![string match ${buf}* [get_full_name $cell]]} {
      error "pob_keep_port_buffers: no single new buffer on $name"
    }
    set_dont_touch $cell
    lappend added $name
  }
  set ::POB_PORT_BUFFERS_ADDED $added
  puts "pob_keep_port_buffers: [llength $added] port buffers put back: $added"
}

# Every switching port gets a buffer (signoff, electrical), the cluster ports
# too. Each partition's cluster pins stand 0.43 um apart, so the buffer fits
# in the north gap under its port. buffer_ports leaves out scan_en, which the
# functional constraints hold at 0, so its buffer is inserted here and the
# clock stage builds its tree.
buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
pob_keep_port_buffers
detailed_placement
check_placement
estimate_parasitics -placement

set pairs [list port_buffers_put_back [llength $::POB_PORT_BUFFERS_ADDED] scan_swapped $swapped top_flops_by_domain [join [lmap r $roots {format %s:%d $r [llength [dict get $domains $r]]}] ,] \
  top_chains $nt top_chain_lengths [join $lengths ,] top_chains_needed [join $need ,] top_chains_within_1500 [expr {!$over_limit}]]
lappend pairs {*}[pob_vt_share]
lappend pairs {*}[pob_timing_report place [pob_top_classes]]
report_design_area > $::DIR/reports/place_area.txt
pob_save place 1
pob_summary $::DIR/reports/place_summary.txt $pairs
