set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl

pob_read_lefs
pob_read_corner SS
read_verilog $::DIR/synth.v
link_design pob_part
pob_constraints

# outline
# standard-cell area with scan twins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std 0.0
set scan_delta 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} { continue }
  set a [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  set std [expr {$std + $a}]
  foreach {flop twin} $::POB(scan_twin) {
    if {[regexp "^${flop}_ASAP7_75t_(R|L|SL)\$" [$m getName] -> vt]} {
      set t [$db findMaster ${twin}_ASAP7_75t_$vt]
      set ta [expr {double([$t getWidth]) * [$t getHeight] / $dbu / $dbu}]
      set scan_delta [expr {$scan_delta + $ta - $a}]
    }
  }
}
set srams [lsearch -all -inline -regexp [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : ""}}] {.}]
set macro_area [expr {[llength $srams] * $::POB(sram_w) * $::POB(sram_h)}]
set logic_final [expr {($std + $scan_delta) * $::LVL(growth)}]
set core_area [expr {($logic_final + $macro_area) / $::LVL(util)}]

proc snap_up {v g} { return [expr {ceil($v / $g - 1e-9) * $g}] }
if {[llength $::LVL(outline)] == 2} {
  lassign $::LVL(outline) W H
  set how frozen
} else {
  set H [expr {sqrt($core_area / $::LVL(aspect))}]
  set W [expr {$H * $::LVL(aspect)}]
  set how computed
}
# room for the SRAM row and the logic east of it
set sram_row [expr {4 * $::POB(sram_w) + 2 * $::LVL(channel) + $::LVL(pair_gap)}]
if {$W < $::LVL(sram_west) + $sram_row + $::LVL(east_min)} { set W [expr {$::LVL(sram_west) + $sram_row + $::LVL(east_min)}] }
if {$H < $::POB(sram_h) + 20.0} { set H [expr {$::POB(sram_h) + 20.0}] }
set W [snap_up $W $::LVL(snap_w)]
set H [snap_up $H $::LVL(snap_h)]
set aspect [expr {max($W, $H) / min($W, $H)}]
if {$aspect > $::LVL(aspect_max)} {
  puts "ERROR: outline $W x $H has aspect $aspect, over $::LVL(aspect_max)"
  exit 1
}

initialize_floorplan -die_area "0 0 $W $H" -core_area "0 0 $W $H" -site $::POB(site)
source $::POB(plat)/openRoad/make_tracks.tcl

# srams
proc sram_named {short} {
  foreach i [[ord::get_db_block] getInsts] {
    if {[[$i getMaster] isBlock] && [regexp "(^|\[./\])${short}\$" [$i getName]]} { return [$i getName] }
  }
  puts "ERROR: no SRAM named $short"; exit 1
}
set x $::LVL(sram_west)
set sram_x0 $x
set sram_x1 [expr {$x + $sram_row}]
set channels {}
foreach pair $::LVL(sram_pairs) {
  lassign $pair west east
  place_macro -macro_name [sram_named $west] -location "$x 0" -orientation MY
  set cx [expr {$x + $::POB(sram_w)}]
  lappend channels [list $cx 0 [expr {$cx + $::LVL(channel)}] $::POB(sram_h)]
  set x [expr {$cx + $::LVL(channel)}]
  place_macro -macro_name [sram_named $east] -location "$x 0" -orientation R0
  set x [expr {$x + $::POB(sram_w) + $::LVL(pair_gap)}]
}
foreach i [$block getInsts] { if {[[$i getMaster] isBlock]} { $i setPlacementStatus FIRM } }
# channel boxes for the congestion check
set o [open $::DIR/reports/channels.box w]
foreach pair $::LVL(sram_pairs) {
  set w [$block findInst [sram_named [lindex $pair 0]]]
  set e [$block findInst [sram_named [lindex $pair 1]]]
  set wb [$w getBBox]; set eb [$e getBBox]
  puts $o [format "%s %.3f %.3f %.3f %.3f" [join $pair +] \
    [expr {[$wb xMax] / double($dbu)}] [expr {[$wb yMin] / double($dbu)}] \
    [expr {[$eb xMin] / double($dbu)}] [expr {[$eb yMax] / double($dbu)}]]
}
close $o

# Placement is kept thin in a band above the SRAM row, so that the channels'
# mux outputs and the SRAM address pins leave the row on free tracks (DR-8).
# Without it the global route overflowed there by one to three tracks.
if {[llength $::LVL(mouth)]} {
  lassign $::LVL(mouth) depth over density
  set bl [odb::dbBlockage_create $block [expr {int($sram_x0 * $dbu)}] [expr {int($::POB(sram_h) * $dbu)}] \
    [expr {int(($sram_x1 + $over) * $dbu)}] [expr {int(($::POB(sram_h) + $depth) * $dbu)}]]
  $bl setMaxDensity $density
  $bl setSoft
}

# taps and power
tapcell -distance 25 -tapcell_master [pob_tap_cell] -endcap_master [pob_tap_cell] \
  -halo_width_x $::LVL(halo) -halo_width_y $::LVL(halo)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
# The M5 straps are the partition's supply pins, and the top joins them from
# M6 (project specification, section Power and IR drop).
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# sram supply bars (M4) joined by the M5 straps
define_pdn_grid -name sram -macro -cells $::POB(sram) -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pins
proc port_names {patterns} {
  set names {}
  foreach p $patterns { foreach port [get_ports -quiet $p] { lappend names [get_full_name $port] } }
  return [lsort -unique $names]
}
set_io_pin_constraint -pin_names [port_names $::LVL(pins_north)] -region top:*
set_io_pin_constraint -pin_names [port_names $::LVL(pins_east)] -region right:*
# south pins east of the SRAMs
set_io_pin_constraint -pin_names [port_names $::LVL(pins_south)] \
  -region [format "bottom:%.3f-%.3f" [expr {$sram_x1 + 2.0}] [expr {$W - 2.0}]]
# The M5 pins (north and south) are 0.3 um deep. The abstract opens its M5
# obstruction over each such pin alone (abstract.tcl), and the pin holds its
# track, so no other net of the partition runs there near the edge.
set_pin_length -ver_length $::LVL(pin_depth)
place_pins -hor_layers $::LVL(pin_h) -ver_layers $::LVL(pin_v) -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

# The cluster port's pins are spread evenly along the north edge, at least
# 0.4 um apart, so that the top can place a port buffer under each pin
# (signoff, electrical). Packed by place_pins they stood 0.096 um apart.
proc pob_spread_north {names W H dbu} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        if {[$b isVia] || [[$b getTechLayer] getName] ne "M5"} { continue }
        lappend straps [list [expr {[$b xMin] / double($dbu)}] [expr {[$b xMax] / double($dbu)}]]
      }
    }
  }
  set straps [lsort -unique $straps]
# free M5 tracks, 2 um off the corners
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  set keep $::LVL(pin_strap_keep)
  set tracks {}
  foreach t [$grid getGridX] {
    set x [expr {$t / double($dbu)}]
    if {$x < 2.0 || $x > $W - 2.0} { continue }
    set ok 1
    foreach s $straps { if {$x > [lindex $s 0] - $keep && $x < [lindex $s 1] + $keep} { set ok 0; break } }
    if {$ok} { lappend tracks $x }
  }
  set n [llength $names]
  if {$n < 2 || [llength $tracks] < $n} { error "floorplan: [llength $tracks] free M5 tracks for $n north pins" }
  set gap 1e9
  set prev ""
  for {set k 0} {$k < $n} {incr k} {
    set x [lindex $tracks [expr {int(round(double($k) * ([llength $tracks] - 1) / ($n - 1)))}]]
    place_pin -pin_name [lindex $names $k] -layer M5 -location [list $x [expr {$H - $::LVL(pin_depth) / 2.0}]] \
      -pin_size [list $::LVL(pin_width_m5) $::LVL(pin_depth)]
    if {$prev ne ""} { set gap [expr {min($gap, $x - $prev)}] }
    set prev $x
  }
  return $gap
}
# in the ingress registers' order: vld, sideband, data, credit
set north {}
foreach p {gc_vld gc_sb gc_data gc_crd} {
  set ps [lmap q [get_ports -quiet $p*] {get_full_name $q}]
  lappend north {*}[lsort -dictionary $ps]
}
set north_gap [pob_spread_north $north $W $H $dbu]
if {$north_gap < $::LVL(pin_north_min)} { error "floorplan: north pins [format %.3f $north_gap] um apart, under $::LVL(pin_north_min)" }

pob_save floorplan 1
pob_summary $::DIR/reports/floorplan_summary.txt [list \
  outline_um "$W x $H" outline_how $how aspect [format %.3f $aspect] \
  std_area_um2 [format %.1f $std] scan_delta_um2 [format %.1f $scan_delta] \
  logic_final_um2 [format %.1f $logic_final] macro_area_um2 [format %.1f $macro_area] \
  util_base_pct [format %.1f [expr {100.0 * ($std + $scan_delta + $macro_area) / ($W * $H)}]] \
  util_final_pct [format %.1f [expr {100.0 * ($logic_final + $macro_area) / ($W * $H)}]] \
  sram_x_um "$sram_x0 $sram_x1" channels $channels \
  north_pins [llength $north] north_pin_gap_um [format %.3f $north_gap]]
puts [exec cat $::DIR/reports/floorplan_summary.txt]
