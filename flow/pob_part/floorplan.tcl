# Stage 3, partition floorplan: outline from the netlist's area, SRAMs along
# the south edge, taps, power grid M1 to M5, pins by edge.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/laypnr.tcl

pob_read_lefs
pob_read_corner SS
read_verilog $::DIR/synth.v
link_design pob_part
pob_constraints

# ---- outline -------------------------------------------------------------
# Standard-cell area from the LEF sizes, plus what the scan twins add.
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
# The SRAM row and a logic column west of it must fit.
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

# ---- SRAMs ---------------------------------------------------------------
# Names may carry the store's instance path; match on the last part.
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
  # West macro mirrored: its pin edge faces east, into the channel.
  place_macro -macro_name [sram_named $west] -location "$x 0" -orientation MY
  set cx [expr {$x + $::POB(sram_w)}]
  lappend channels [list $cx 0 [expr {$cx + $::LVL(channel)}] $::POB(sram_h)]
  set x [expr {$cx + $::LVL(channel)}]
  place_macro -macro_name [sram_named $east] -location "$x 0" -orientation R0
  set x [expr {$x + $::POB(sram_w) + $::LVL(pair_gap)}]
}
foreach i [$block getInsts] { if {[[$i getMaster] isBlock]} { $i setPlacementStatus FIRM } }
# The channels' boxes as placed (from the macros), for the congestion check.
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

# Above the SRAM row: a band where placement keeps its density low, so that
# the channels' mux outputs and the SRAM address pins leave the row on free
# tracks, and the read data runs east over the macros' north edge to the
# drain (DR-8: global routing overflowed there by one to three tracks
# without it). The band covers the row and overhangs it to the east.
if {[llength $::LVL(mouth)]} {
  lassign $::LVL(mouth) depth over density
  set bl [odb::dbBlockage_create $block [expr {int($sram_x0 * $dbu)}] [expr {int($::POB(sram_h) * $dbu)}] \
    [expr {int(($sram_x1 + $over) * $dbu)}] [expr {int(($::POB(sram_h) + $depth) * $dbu)}]]
  $bl setMaxDensity $density
  $bl setSoft
}

# ---- taps and power ------------------------------------------------------
tapcell -distance 25 -tapcell_master [pob_tap_cell] -endcap_master [pob_tap_cell] \
  -halo_width_x $::LVL(halo) -halo_width_y $::LVL(halo)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
# Rails on M1 and M2, straps on M5 which are the partition's supply pins; the
# top joins them from M6 (architecture, Floorplan: Layers).
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The SRAMs' supply pins are M4 bars: the M5 straps cross and join them.
define_pdn_grid -name sram -macro -cells $::POB(sram) -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# ---- pins ----------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach p $patterns { foreach port [get_ports -quiet $p] { lappend names [get_full_name $port] } }
  return [lsort -unique $names]
}
set_io_pin_constraint -pin_names [port_names $::LVL(pins_north)] -region top:*
set_io_pin_constraint -pin_names [port_names $::LVL(pins_east)] -region right:*
# South pins stay east of the SRAMs, where wires can leave the edge.
set_io_pin_constraint -pin_names [port_names $::LVL(pins_south)] \
  -region [format "bottom:%.3f-%.3f" [expr {$sram_x1 + 2.0}] [expr {$W - 2.0}]]
place_pins -hor_layers $::LVL(pin_h) -ver_layers $::LVL(pin_v) -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

pob_save floorplan 1
pob_summary $::DIR/reports/floorplan_summary.txt [list \
  outline_um "$W x $H" outline_how $how aspect [format %.3f $aspect] \
  std_area_um2 [format %.1f $std] scan_delta_um2 [format %.1f $scan_delta] \
  logic_final_um2 [format %.1f $logic_final] macro_area_um2 [format %.1f $macro_area] \
  util_base_pct [format %.1f [expr {100.0 * ($std + $scan_delta + $macro_area) / ($W * $H)}]] \
  util_final_pct [format %.1f [expr {100.0 * ($logic_final + $macro_area) / ($W * $H)}]] \
  sram_x_um "$sram_x0 $sram_x1" channels $channels]
puts [exec cat $::DIR/reports/floorplan_summary.txt]
