set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
source $here/../common/stage.tcl
source $here/../common/frozen_pins.tcl

pob_read_lefs
pob_read_corners
read_db $::DIR/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# mouth of the SRAM row
# The final revision's logic crowds the band above the SRAM row. At the
# setup's 12 um and 20% the global route overflowed the east channel's mouth
# (x 71.8 um, y 84.0 um) by one track. 16 um at 10%, with the placement's
# aim at routes (place.tcl), leaves it within capacity.
set mouth_depth 16.0
set mouth_density 10
set dbu [$block getDbUnitsPerMicron]
set mouths [lmap b [$block getBlockages] {expr {[$b isSoft] ? $b : [continue]}}]
if {[llength $mouths] != 1} { error "floorplan_final: [llength $mouths] soft blockages, expected the mouth alone" }
set box [[lindex $mouths 0] getBBox]
set mouth [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] \
  [expr {[$box yMin] + int($mouth_depth * $dbu)}]]
$mouth setMaxDensity $mouth_density
$mouth setSoft
odb::dbBlockage_destroy [lindex $mouths 0]

# pins of the base revision
# The pin placer follows the netlist, so the final revision's own run puts
# the east and south pins elsewhere: every signal pin keeps the base's.
set moved [pob_frozen_pins $block $::env(POB_BASE_DEF)]

# bank muxes
# Synthesis folds the bypass into the bank mux, one AO332 a bit, and the
# channel regions would then pull the 128-bit bypass bus into each SRAM pin
# channel (432 nets across a channel of 355 tracks). Each such cell is split
# into an AO33 for the bank pair, which stays in the channel, and an AO21
# outside it that adds the bypass.
set bank_master [$db findMaster AO33x2_ASAP7_75t_R]
set join_master [$db findMaster AO21x1_ASAP7_75t_R]

# read data nets, by macro
set macro_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set macro_of [$net getName] [$inst getName] }
  }
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "floorplan_final: [$inst getName]/$pin unconnected" }
  return $net
}

set split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "AO332x1_ASAP7_75t_R"} { continue }
  set a [[pin_net $inst A1] getName]
  set b [[pin_net $inst B1] getName]
  if {![dict exists $macro_of $a] || ![dict exists $macro_of $b]} { continue }
  if {[dict get $macro_of $a] eq [dict get $macro_of $b]} { continue }

  set name [$inst getName]
  set nets {}
  foreach pin {A1 A2 A3 B1 B2 B3 C1 C2 Y} { dict set nets $pin [pin_net $inst $pin] }
  odb::dbInst_destroy $inst

  set mid [odb::dbNet_create $block ${name}_pair]
  set bank [odb::dbInst_create $block $bank_master ${name}_bank]
  foreach pin {A1 A2 A3 B1 B2 B3} { [$bank findITerm $pin] connect [dict get $nets $pin] }
  [$bank findITerm Y] connect $mid

  set join [odb::dbInst_create $block $join_master $name]
  [$join findITerm A1] connect [dict get $nets C1]
  [$join findITerm A2] connect [dict get $nets C2]
  [$join findITerm B] connect $mid
  [$join findITerm Y] connect [dict get $nets Y]
  incr split
}

# every bit of the drain register reads one of the two pairs
if {$split != 256} { error "floorplan_final: split $split cells, expected 256" }

pob_save floorplan 1
pob_summary $::DIR/reports/floorplan_final.txt [list base_pins $moved mouth_depth $mouth_depth mouth_density $mouth_density bank_mux_split $split]
