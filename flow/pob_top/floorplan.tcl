set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/frozen_pins.tcl

set P $::env(POB_PART)
pob_read_lefs [list $::env(POB_PART_LEF)]
pob_read_corner SS [list $P/pob_part_SS.lib]
read_verilog $::DIR/synth.v
link_design pob_top
pob_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [$db findMaster pob_part]
set Wp [expr {[$part getWidth] / double($dbu)}]
set Hp [expr {[$part getHeight] / double($dbu)}]

proc snap_up {v g} { return [expr {ceil($v / $g - 1e-6) * $g}] }
proc snap_near {v g} { return [expr {round($v / $g) * $g}] }
set n [llength $::LVL(parts)]
set x0 [snap_near $::LVL(west_end) $::LVL(snap_w)]
set ch [snap_near $::LVL(channel) $::LVL(snap_w)]
set y0 [snap_up $::LVL(south) $::LVL(snap_h)]
set cc [snap_near $::LVL(centre_channel) $::LVL(snap_w)]
set W [snap_up [expr {$x0 + $n * $Wp + ($n - 2) * $ch + $cc + $::LVL(east_end)}] $::LVL(snap_w)]
set H [snap_up [expr {$y0 + $Hp + $::LVL(north_gap)}] $::LVL(snap_h)]

initialize_floorplan -die_area "0 0 $W $H" -core_area "0 0 $W $H" -site $::POB(site)
source $::POB(plat)/openRoad/make_tracks.tcl

# partitions
set xs {}
set i 0
foreach name $::LVL(parts) {
  set x [expr {$x0 + $i * ($Wp + $ch) + ($i >= $n / 2 ? $cc - $ch : 0)}]
  lappend xs $x
  set orient [expr {$name in $::LVL(mirrored) ? "MY" : "R0"}]
  place_macro -macro_name $name -location "$x $y0" -orientation $orient
  incr i
}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM } }

# taps and power
tapcell -distance 25 -tapcell_master [pob_tap_cell] -endcap_master [pob_tap_cell] \
  -halo_width_x $::LVL(halo) -halo_width_y $::LVL(halo)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
# rails and M5 straps for the top's own cells, M6 and M7 over the strip
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 5.4 um like M6. At 10.8 um the static drop read 1.18% (VDD)
# against the top's DR-10 share of 1.0%, nearly all of it on the one M6 strap
# of each partition that carries its current, 2.1 mA through each M6-M7 via
# (sign-off, ir). Twice the vias halve the M6 run between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts apart for the deck (closing notes, Power)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# Over each partition the M6 straps are twice as dense, at the core grid's
# places and midway, so that the partition's M5 straps meet M6 every 2.7 um.
define_pdn_grid -name part -macro -cells pob_part -voltage_domains CORE -halo "$::LVL(halo) $::LVL(halo) $::LVL(halo) $::LVL(halo)"
add_pdn_stripe -grid part -layer M6 -width 0.288 -spacing 0.096 -pitch $::LVL(part_m6_pitch) -offset $::LVL(part_m6_offset)
add_pdn_connect -grid part -layers {M5 M6}
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch 0.078
pdngen

# pins
proc port_names {patterns} {
  set names {}
  foreach p $patterns { foreach port [get_ports -quiet $p] { lappend names [get_full_name $port] } }
  return [lsort -unique $names]
}
set S [llength [lsearch -all [lmap m [$part getMTerms] {$m getName}] {scan_in*}]]
set mid [expr {$W / 2.0}]
# Each gcN_* pin stands right above its partition pin (M5, north edge), so
# that the wire runs straight down the 4.3 um north gap. Placed by place_pins
# the pins came off their partition pins' tracks, and the jogs of 2,200 wires
# in the gap left 10,611 routing violations.
set i 0
foreach name $::LVL(parts) {
  set inst [$block findInst $name]
  foreach it [$inst getITerms] {
    set pin [[$it getMTerm] getName]
    if {![regexp {^gc_(.*)$} $pin -> rest]} { continue }
    set bb [$it getBBox]
    set cx [expr {([$bb xMin] + [$bb xMax]) / 2.0 / $dbu}]
    place_pin -pin_name "gc${i}_$rest" -layer M5 -location [list $cx [expr {$H - 0.1}]] -force_to_die_boundary
  }
  incr i
}
set i 0
foreach x $xs {
  # scan chains of partition i under it
  set sc {}
  for {set k 0} {$k < $S} {incr k} { lappend sc "scan_in\[[expr {$i * $S + $k}]\]" "scan_out\[[expr {$i * $S + $k}]\]" }
  set_io_pin_constraint -pin_names $sc -region [format "bottom:%.3f-%.3f" $x [expr {$x + $Wp}]]
  incr i
}
# top's own chains under the centre partitions
set nc [llength [get_ports -quiet scan_in*]]
set sc {}
for {set k [expr {$n * $S}]} {$k < $nc} {incr k} { lappend sc "scan_in\[$k\]" "scan_out\[$k\]" }
if {[llength $sc]} {
  set_io_pin_constraint -pin_names $sc -region [format "bottom:%.3f-%.3f" [lindex $xs 3] [expr {[lindex $xs 4] + $Wp}]]
}
set_io_pin_constraint -pin_names [port_names $::LVL(asg_pins)] \
  -region [format "top:%.3f-%.3f" [expr {$mid - $::LVL(centre_north)/2}] [expr {$mid + $::LVL(centre_north)/2}]]
set_io_pin_constraint -pin_names [port_names $::LVL(ras_pins)] \
  -region [format "bottom:%.3f-%.3f" [expr {$mid - $::LVL(centre_south)/2}] [expr {$mid + $::LVL(centre_south)/2}]]
set_io_pin_constraint -pin_names [port_names $::LVL(root_pins)] \
  -region [format "bottom:%.3f-%.3f" [expr {$mid - 5}] [expr {$mid + 5}]]
set_io_pin_constraint -pin_names [port_names $::LVL(reg_pins)] -region left:*
place_pins -hor_layers $::LVL(pin_h) -ver_layers $::LVL(pin_v) -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks
# The final revision keeps the base's pins (block implementation
# specification, Final drop), which the pin placer would move with the
# netlist.
set frozen_pins 0
if {[info exists ::env(POB_BASE_DEF)] && $::env(POB_BASE_DEF) ne ""} {
  set frozen_pins [pob_frozen_pins $block $::env(POB_BASE_DEF)]
}

# routing blockages over the partitions
# A band along each edge with pins on the layer stays open for pin access,
# and the partition's abstract covers the rest of it.
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set bb [$inst getBBox]
  set edges [dict create]
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] in {POWER GROUND}} { continue }
    foreach mpin [[$it getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set pb [$it getBBox]
        if {[$pb yMax] >= [$bb yMax]} { dict set edges $layer,n 1 }
        if {[$pb yMin] <= [$bb yMin]} { dict set edges $layer,s 1 }
        if {[$pb xMin] <= [$bb xMin]} { dict set edges $layer,w 1 }
        if {[$pb xMax] >= [$bb xMax]} { dict set edges $layer,e 1 }
      }
    }
  }
  set band [expr {int($::LVL(pin_band) * $dbu)}]
  foreach layer $::LVL(part_layers) {
    set x0 [$bb xMin]; set y0 [$bb yMin]; set x1 [$bb xMax]; set y1 [$bb yMax]
    if {[dict exists $edges $layer,w]} { incr x0 $band }
    if {[dict exists $edges $layer,e]} { incr x1 -$band }
    if {[dict exists $edges $layer,s]} { incr y0 $band }
    if {[dict exists $edges $layer,n]} { incr y1 -$band }
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    incr blocked
  }
}

pob_save floorplan 1
pob_summary $::DIR/reports/floorplan_summary.txt [list \
  die_um "$W x $H" aspect [format %.2f [expr {$W / $H}]] partition_um "$Wp x $Hp" \
  partition_y_um $y0 partition_x_um [join [lmap x $xs {format %.3f $x}] ,] channel_um $ch centre_channel_um $cc \
  north_gap_um [format %.3f [expr {$H - $y0 - $Hp}]] south_band_um $y0 routing_blockages $blocked \
  east_end_um [format %.3f [expr {$W - [lindex $xs end] - $Wp}]] scan_chains_per_partition $S \
  frozen_pins $frozen_pins]
puts [exec cat $::DIR/reports/floorplan_summary.txt]
