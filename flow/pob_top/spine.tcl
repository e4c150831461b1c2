# The partitions' clock spine (architecture, Clocks/reset/scan/Vt: clock
# root at the south centre, a low-latency spine along the strip, at most
# 250 ps to each partition clock pin at SS).
#
# The tree builder, given the partitions as sinks with their own latency,
# balanced them inside the top's register tree: the partition pins came 475
# to 496 ps after the root and the top's registers 832 ps (first run of this
# stage). So the partitions' clock pins leave the builder's net, and a binary
# tree of buffers in the south band, equal in wire at each level, takes them
# from a root beside the clk pin: root, two buffers between the pairs of
# pairs, four between the pairs, eight pins. The top's registers keep the
# builder's tree, and a delay chain at the root of whichever side is early
# balances the top's registers to the partitions' flops.

# Takes each partition's clock pin off its net; returns the instances.
proc pob_part_clock_off {} {
  set parts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set it [$inst findITerm clk]
    if {[$it getNet] eq "NULL"} { error "spine: [$inst getName] has no clock net" }
    $it disconnect
    lappend parts $inst
  }
  if {[llength $parts] != 8} { error "spine: [llength $parts] partitions, 8 expected" }
  return $parts
}

# Centre x (dbu) of an instance's clock pin.
proc pob_clk_pin_x {inst} {
  set bb [[$inst findITerm clk] getBBox]
  return [expr {([$bb xMin] + [$bb xMax]) / 2}]
}

proc pob_spine_buf {name master x y} {
  set block [ord::get_db_block]
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "spine: no cell $master" }
  set inst [odb::dbInst_create $block $m $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pob_spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A link of the spine from net `from` at x0 to a buffer at x1 (dbu), with a
# repeater every `step` dbu of the way. Returns the buffer at x1.
proc pob_spine_link {from x0 x1 y name master step {end_master ""}} {
  if {$end_master eq ""} { set end_master $master }
  set n [expr {int(ceil(abs($x1 - $x0) / double($step))) - 1}]
  set net $from
  for {set i 1} {$i <= $n} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($n + 1)}]
    set r [pob_spine_buf ${name}_r$i $master $x $y]
    [$r findITerm A] connect $net
    set net [pob_spine_net ${name}_r${i}_n]
    [$r findITerm Y] connect $net
    lappend ::spine_insts ${name}_r$i; lappend ::spine_nets ${name}_r${i}_n
  }
  set b [pob_spine_buf $name $end_master $x1 $y]
  [$b findITerm A] connect $net
  lappend ::spine_insts $name
  return $b
}

# Builds the tree from the clk port's net to the partitions' clock pins,
# sorted west to east, at height y_um in the south band: root, two buffers
# midway between the pairs of each half, four midway between the pins of each
# pair, with repeaters every step_um. bufs: {root other last}, last the
# four buffers that drive the pins. Returns the new instances' and nets'
# names.
proc pob_spine_build {parts y_um bufs step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$y_um * $dbu}]
  set step [expr {$step_um * $dbu}]
  set parts [lsort -command {apply {{a b} {expr {[pob_clk_pin_x $a] - [pob_clk_pin_x $b]}}}} $parts]
  set px [lmap p $parts {pob_clk_pin_x $p}]
  lassign $bufs b0 b1 b2
  set l2 {}
  for {set k 0} {$k < 4} {incr k} {
    lappend l2 [expr {([lindex $px [expr {2*$k}]] + [lindex $px [expr {2*$k+1}]]) / 2.0}]
  }
  set l1 [list [expr {([lindex $l2 0] + [lindex $l2 1]) / 2.0}] [expr {([lindex $l2 2] + [lindex $l2 3]) / 2.0}]]
  set x0 [expr {([lindex $l1 0] + [lindex $l1 1]) / 2.0}]
  set ::spine_insts {}; set ::spine_nets {}
  set root [pob_spine_buf spine_root $b0 $x0 $y]
  [$root findITerm A] connect [[$block findBTerm clk] getNet]
  set n0 [pob_spine_net spine_n0]
  [$root findITerm Y] connect $n0
  lappend ::spine_insts spine_root; lappend ::spine_nets spine_n0
  for {set h 0} {$h < 2} {incr h} {
    set b [pob_spine_link $n0 $x0 [lindex $l1 $h] $y spine_l1_$h $b1 $step]
    set n1 [pob_spine_net spine_n1_$h]
    [$b findITerm Y] connect $n1
    lappend ::spine_nets spine_n1_$h
    for {set q 0} {$q < 2} {incr q} {
      set k [expr {2*$h + $q}]
      set c [pob_spine_link $n1 [lindex $l1 $h] [lindex $l2 $k] $y spine_l2_$k $b1 $step $b2]
      set n2 [pob_spine_net spine_n2_$k]
      [$c findITerm Y] connect $n2
      lappend ::spine_nets spine_n2_$k
      foreach p [lrange $parts [expr {2*$k}] [expr {2*$k+1}]] { [$p findITerm clk] connect $n2 }
    }
  }
  return [list $::spine_insts $::spine_nets]
}

# Mean clock arrival (ps) at the partitions' clock pins at a corner.
proc pob_part_pin_mean {corner} {
  set vals {}
  foreach c [get_cells -filter "ref_name == pob_part" *] {
    set a [pob_pin_arrival [get_pins [get_full_name $c]/clk] $corner]
    if {$a eq ""} { error "spine: no clock arrival at [get_full_name $c]/clk" }
    lappend vals $a
  }
  return [expr {[tcl::mathop::+ {*}$vals] / double([llength $vals])}]
}

# Mean arrival (ps) of the top's own registers at a corner.
proc pob_top_reg_mean {corner} {
  set vals [dict values [dict get [::clock_arrival::sinks clk] $corner]]
  return [expr {[tcl::mathop::+ {*}$vals] / double([llength $vals])}]
}

# Gap (ps) at a corner between the partitions' latest flops (pin arrival and
# the view's max clock tree path at the pin's slew) plus the offset and the
# top's mean register: above 0 the top is early.
proc pob_spine_gap {lib corner offset} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pob_part" *] -filter "name == clk"]
  set slew [get_property [lindex $pins 0] slew_max]
  lassign [pob_part_internal $lib $slew] imin imax
  return [expr {[pob_part_pin_mean $corner] + $imax + $offset - [pob_top_reg_mean $corner]}]
}

# One buffer ahead of the load pin inst/A, beside it; returns its name.
proc pob_delay_stage {inst_name master} {
  set b [insert_buffer -buffer_cell $master -load_pins [get_pins $inst_name/A] \
    -buffer_name spine_dly -net_name spine_dly_n]
  if {[catch {$b getName} name]} { set name [get_full_name $b] }
  return $name
}

# Balances the two sides at a corner: a chain of buffers ahead of the root of
# the early side (the top's register tree or the spine). The first stage
# gives the delay of one; the chain then takes as many as the gap holds, and
# one more at a time while over half a stage is left. Returns {side stages
# gap_before gap_after names}.
proc pob_spine_balance {lib corner offset master top_root} {
  set before [pob_spine_gap $lib $corner $offset]
  set side [expr {$before > 0 ? "top" : "spine"}]
  set sign [expr {$before > 0 ? 1 : -1}]
  set head [expr {$side eq "top" ? $top_root : "spine_root"}]
  set names {}
  set head [pob_delay_stage $head $master]
  lappend names $head
  estimate_parasitics -placement
  set gap [pob_spine_gap $lib $corner $offset]
  set stage [expr {abs($before) - abs($gap)}]
  if {$stage <= 0} { error "spine: a delay stage gained nothing ($before -> $gap ps)" }
  set more [expr {int(round($sign * $gap / $stage))}]
  for {set i 0} {$i < $more} {incr i} {
    set head [pob_delay_stage $head $master]
    lappend names $head
  }
  estimate_parasitics -placement
  set gap [pob_spine_gap $lib $corner $offset]
  while {$sign * $gap > $stage / 2.0 && [llength $names] < 40} {
    set head [pob_delay_stage $head $master]
    lappend names $head
    estimate_parasitics -placement
    set gap [pob_spine_gap $lib $corner $offset]
  }
  return [list $side [llength $names] [format %.1f $before] [format %.1f $gap] $names]
}

# Clock gates taken earlier on the tree (useful skew): each named gate's
# clock pin moves up `levels` buffers of the builder's tree. The merge's input
# registers capture the drain buses; with the spine's wires slower to scale
# from FF to SS than the top's buffers, the top balanced at FF runs about
# 80 ps late at SS, and the drain buses from the nearer partitions then
# missed hold on 936 bits at SS, by up to 158 ps (run of this stage). Their
# setup slack was about 100 ps. Returns the gates moved.
proc pob_early_gates {pattern levels} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    set ck [$inst findITerm CLK]
    set net [$ck getNet]
    for {set l 0} {$l < $levels} {incr l} {
      set drv [pob_net_driver $net]
      if {$drv eq "" || ![regexp {^BUF} [[$drv getMaster] getName]]} { break }
      set net [[$drv findITerm A] getNet]
    }
    if {$net ne [$ck getNet]} {
      $ck disconnect
      $ck connect $net
      lappend moved [$inst getName]
    }
  }
  return $moved
}
