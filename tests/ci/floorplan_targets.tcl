source flow/pob_part/setup.tcl
source flow/common/stage.tcl

set report $::DIR/reports/floorplan_targets.txt
file delete $report

# the top's settings, read apart because both levels fill ::LVL
set top_interp [interp create]
$top_interp eval [list source flow/pob_top/setup.tcl]
set top [$top_interp eval {array get ::LVL}]
interp delete $top_interp

pob_read_lefs
read_db $::DIR/place.odb
# failing cases break the design or the settings here
if {[pob_env POB_CHECK_EDIT ""] ne ""} { source $::env(POB_CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set figures {}
set faults {}

proc fault {check text} {
  lappend ::faults $check
  puts "FAIL $check: $text"
}
proc um {value} { return [expr {$value / $::dbu}] }

# outline and utilization
lappend figures outline_um [format "%.3f x %.3f" $width $height]
if {abs($width - 141.696) > 0.001 || abs($height - 114.48) > 0.001} {
  fault outline "die $width x $height um, frozen outline 141.696 x 114.48 um"
}
set macros {}
set macro_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set utilization [expr {100.0 * ($logic_area + $macro_area) / ($width * $height)}]
set final [expr {100.0 * ($logic_area * $::LVL(growth) + $macro_area) / ($width * $height)}]
set f [open $::DIR/reports/floorplan_summary.txt]
set planned [dict get [dict create {*}[read $f]] util_final_pct]
close $f
lappend figures utilization_pct [format %.1f $utilization] final_planned_pct $planned \
  final_from_placement_pct [format %.1f $final]
# the outline is sized for 55% with the final revision's logic at synthesis.
# The placed base, with its port and repair buffers, must stay within that.
if {abs($planned - 55.0) > 1.0} { fault utilization "final revision planned at $planned%, not near 55%" }
if {$utilization > 55.0} { fault utilization [format "base placed at %.1f%%, over 55%%" $utilization] }
if {$::LVL(util) != 0.55 || $::LVL(growth) != 1.08} {
  fault utilization "flow settings util $::LVL(util) growth $::LVL(growth), targets 0.55 and 1.08"
}

# macros: two pairs along the south edge at the west end, the west macro of
# each pair mirrored so that both pin edges face the shared channel
set by_name {}
foreach inst $macros {
  regexp {[^./]+$} [$inst getName] short
  dict set by_name $short $inst
}
lappend figures macros [llength $macros]
set east_edge 0.0
foreach pair {{u_b0_lo u_b1_lo} {u_b0_hi u_b1_hi}} {
  lassign $pair west east
  if {![dict exists $by_name $west] || ![dict exists $by_name $east]} {
    fault macros "pair $pair not found"
    continue
  }
  set wb [[dict get $by_name $west] getBBox]
  set eb [[dict get $by_name $east] getBBox]
  if {[[dict get $by_name $west] getOrient] ne "MY" || [[dict get $by_name $east] getOrient] ne "R0"} {
    fault macros "pair $pair oriented [[dict get $by_name $west] getOrient] and [[dict get $by_name $east] getOrient], not MY and R0"
  }
  if {[$wb yMin] != [$die yMin] || [$eb yMin] != [$die yMin]} {
    fault macros "pair $pair not on the south edge"
  }
  set channel [um [expr {[$eb xMin] - [$wb xMax]}]]
  lappend figures channel_${west}_um [format %.3f $channel]
  if {abs($channel - 10.0) > 0.001} { fault macros "pair $pair channel $channel um, not 10 um" }
  set east_edge [expr {max($east_edge, [um [$eb xMax]])}]
}
set column [expr {$width - $east_edge}]
lappend figures logic_column_um [format %.3f $column]
if {$column < 40.0} { fault macros "logic column east of the SRAMs $column um, under 40 um" }

# keep-out: no cell within the flow's halo of a macro
if {$::LVL(halo) <= 0} { fault keepout "halo setting $::LVL(halo) um" }
set halo [expr {round($::LVL(halo) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set mb [$macro getBBox]
    if {[$box xMin] < [$mb xMax] + $halo && [$mb xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mb yMax] + $halo && [$mb yMin] - $halo < [$box yMax]} {
      if {$intruders < 5} { puts "[$inst getName] within $::LVL(halo) um of [$macro getName]" }
      incr intruders
    }
  }
}
lappend figures cells_in_halo $intruders
if {$intruders} { fault keepout "$intruders cells within $::LVL(halo) um of a macro" }

# pins by edge and layer
set sides {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fault pins "$name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  if {[regexp {^gc_} $name]} {
    set want {north M5}
    lappend north [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [$box dy]] $name]
  } elseif {[regexp {^(drn|gnt|ann|cfg|sts)_} $name]} {
    set want {east M4}
  } elseif {[regexp {^(scan_|clk$|rst_n$)} $name]} {
    set want {south M5}
    if {[um [$box xMin]] < $east_edge} { fault pins "$name west of the SRAMs' east edge" }
  } else {
    set want {none none}
  }
  if {[list $side $layer] ne $want} { fault pins "$name on the $side edge, $layer, not [join $want {, }]" }
  dict incr sides $side
}
lappend figures pins_by_edge $sides

# cluster pins: vld, sb, data and crd from the west, 0.432 um apart and
# 0.3 um deep at least
set order {}
foreach group {gc_vld gc_sb gc_data gc_crd} {
  foreach item [lsort -dictionary -index 2 $north] {
    if {[regexp "^$group\(\\\[|$\)" [lindex $item 2]]} { lappend order [lindex $item 2] }
  }
}
set by_x [lmap item [lsort -real -index 0 $north] {lindex $item 2}]
if {$by_x ne $order} { fault pins "cluster pins out of order from the west" }
set least 1e9
set previous {}
foreach item [lsort -real -index 0 $north] {
  lassign $item x depth name
  if {$previous ne ""} { set least [expr {min($least, $x - $previous)}] }
  set previous $x
  if {$depth < 0.3 - 1e-6} { fault pins "$name $depth um deep, under 0.3 um" }
}
lappend figures cluster_pins [llength $north] cluster_pin_gap_um [format %.3f $least]
if {[llength $north] != 275} { fault pins "[llength $north] cluster pins, not 275" }
if {$least < 0.432 - 1e-6} { fault pins "cluster pins [format %.3f $least] um apart, under 0.432 um" }

# scan chains: every flop a scan flop, S chains from scan_in[k] to
# scan_out[k] through buffers, each of 1,500 flops at most and within 10% of
# the others.
set f [open rtl/pob_pkg.sv]
if {![regexp {parameter\s+int\s+S\s*=\s*(\d+)} [read $f] -> chains]} { set chains 0 }
close $f
if {$chains != 4} { fault chains "S is $chains in the package, not 4" }
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { dict set scan_flops [$inst getName] 0 }
  if {[string match DFF* $master]} { incr plain_flops }
}
if {$plain_flops} { fault chains "$plain_flops flops without scan" }

# the next scan input or chain end behind a net, through buffers and
# inverters. Repair may put a buffer tree on a flop's output that also feeds
# logic, so every branch is searched.
proc chain_next {net} {
  set start [$net getName]
  set found {}
  set nets [list $net]
  for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
    set behind {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend behind [$out getNet] }
          }
        }
      }
    }
    set nets $behind
  }
  if {[llength $found] > 1} {
    fault chains "the chain forks at $start: [lmap item $found {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]"
  }
  return [lindex $found 0]
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} { fault chains "no port scan_in\[$k\]"; continue }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {1} {
    set next [chain_next $net]
    if {[lindex $next 0] eq "port"} { set end [lindex $next 1]; break }
    if {[lindex $next 0] ne "flop"} { break }
    set flop [lindex $next 1]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} { break }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { break }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$k\]"} { fault chains "chain $k ends after $length flops at '$end', not scan_out\[$k\]" }
}
set unchained [llength [lmap {name on} $scan_flops {expr {$on ? [continue] : $name}}]]
lappend figures chains [llength $lengths] chain_lengths [join $lengths ,] flops_off_chains $unchained
if {$unchained} { fault chains "$unchained scan flops on no chain" }
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1500} { fault chains "a chain of $longest flops, over 1,500" }
  if {$longest > 1.1 * $shortest} { fault chains "chains of $shortest to $longest flops, not within 10%" }
}

# routing layers: the partition M1 to M5, the top M2 to M7
proc top_layer {range} { return [lindex [split $range -] end] }
foreach {name range limit} [list partition_signal $::LVL(sig_layers) M5 partition_clock $::LVL(clk_layers) M5 \
                                 top_signal [dict get $top sig_layers] M7 top_clock [dict get $top clk_layers] M7] {
  lappend figures ${name}_layers $range
  if {[top_layer $range] ne $limit} { fault layers "$name layers $range, not up to $limit" }
}
set tech [[ord::get_db] getTech]
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
  }
}
lappend figures highest_layer M$highest
if {$highest > 5} { fault layers "shapes on M$highest, above M5" }

# channels of the top
foreach key {channel centre_channel} {
  if {[dict get $top $key] > 10.0} { fault channels "top $key [dict get $top $key] um, over 10 um" }
}

set o [open $report w]
foreach {key value} $figures { puts $o "$key $value" }
foreach check {outline utilization macros keepout pins chains layers channels} {
  puts $o "check_$check [expr {$check in $faults ? "FAIL" : "PASS"}]"
}
puts $o "verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $o
puts [exec cat $report]
exit [expr {[llength $faults] ? 1 : 0}]
