# Scan chains of the top stitched again once the clock tree stands, in the
# order of the tree's leaves (closing notes: scan; project specification,
# section Scan chains: one clock domain a chain, balanced).
#
# The placement stage stitched the top's flops by location. After the tree,
# neighbours by location often hang on different clock gates, whose branches
# part early in a tree of 800 ps at SS: with the OCV derates on both branches
# nearly every shift path (QN to SI, no logic) missed hold, and hold repair
# put a cell on 7,313 of them (run of this stage). In the order of the
# leaves, consecutive flops share their leaf net, so the clock path that the
# two do not share is one wire.

# The net that clocks a flop.
proc pob_leaf_net {inst} { return [[$inst findITerm CLK] getNet] }

# The net that a scan_in port reaches its chain's first SI by, through the
# buffers that repair put on the port (an SI load), and that first flop.
proc pob_chain_head {sin} {
  set net [[[ord::get_db_block] findBTerm $sin] getNet]
  for {set hop 0} {$hop < 32} {incr hop} {
    set next ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      if {[[$it getMTerm] getName] eq "SI"} { return [list $net [$it getInst]] }
      if {[pob_is_repeater [$it getInst]]} { set next [[[$it getInst] findITerm Y] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { break }
    set net $next
  }
  error "restitch: $sin reaches no flop"
}

# The pin that the chain's last QN drives toward a scan_out port: the port
# itself (its BTerm), or the input of the first of the buffers that repair
# put on it. The walk goes back through a buffer only while the buffer's
# output feeds the way to the port alone: a buffer that also feeds logic
# stays on its net (moving it took the logic with it, and 42 registers of
# the merge then differed from the synthesised netlist: sign-off, equiv).
proc pob_chain_tail {sout} {
  set bt [[ord::get_db_block] findBTerm $sout]
  set net [$bt getNet]
  set sink $bt
  for {set hop 0} {$hop < 32} {incr hop} {
    set loads [llength [$net getBTerms]]
    foreach it [$net getITerms] { if {![$it isOutputSignal]} { incr loads } }
    if {$loads != 1} { break }
    set drv [pob_net_driver $net]
    if {$drv eq "" || ![pob_is_repeater $drv]} { break }
    set sink [$drv findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# The top's chains as the placement stitched them: a dict domain -> list of
# {scan_in scan_out} port pairs, found by walking each chain from its port.
proc pob_top_chains {first nports} {
  set d [dict create]
  for {set k $first} {$k < $nports} {incr k} {
    lassign [pob_chain_head "scan_in\[$k\]"] net head
    dict lappend d [pob_clock_root $head] [list "scan_in\[$k\]" "scan_out\[$k\]"]
  }
  return $d
}

# Orders a domain's flops by leaf net: leaves by their driver's place (x,
# then y), flops of one leaf by place.
proc pob_leaf_order {flops} {
  set byleaf [dict create]
  foreach f $flops { dict lappend byleaf [[pob_leaf_net $f] getName] $f }
  set keyed {}
  dict for {name fl} $byleaf {
    set drv [pob_net_driver [[ord::get_db_block] findNet $name]]
    lassign [expr {$drv eq "" ? {0 0} : [$drv getLocation]}] x y
    lappend keyed [list $x $y $name]
  }
  set order {}
  foreach k [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set fl [dict get $byleaf [lindex $k 2]]
    lappend order {*}[lsort -command {apply {{a b} {
      lassign [$a getLocation] xa ya; lassign [$b getLocation] xb yb
      expr {$xa != $xb ? ($xa < $xb ? -1 : 1) : ($ya < $yb ? -1 : $ya > $yb ? 1 : 0)}}}} $fl]
  }
  return $order
}

# A flop's name without the netlist's escapes.
proc pob_plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

# Synchronisers (project specification, sections 9.1 and Scan chains):
# the first stage must feed its second stage and nothing else (sign-off,
# crossings), so in a chain it stands right before its second stage, never
# at a chain's end. pairs: {first second} name patterns.
proc pob_sync_order {order pairs} {
  foreach pair $pairs {
    lassign $pair p1 p2
    set i1 -1; set i2 -1
    for {set i 0} {$i < [llength $order]} {incr i} {
      set n [pob_plain_name [lindex $order $i]]
      if {[string match $p1 $n]} { set i1 $i }
      if {[string match $p2 $n]} { set i2 $i }
    }
    if {$i1 < 0 || $i2 < 0} { continue }
    set f2 [lindex $order $i2]
    set order [lreplace $order $i2 $i2]
    if {$i2 < $i1} { incr i1 -1 }
    set order [linsert $order [expr {$i1 + 1}] $f2]
  }
  return $order
}

proc pob_is_sync_first {inst pairs} {
  foreach pair $pairs { if {[string match [lindex $pair 0] [pob_plain_name $inst]]} { return 1 } }
  return 0
}

# Stitches the ordered flops into the chains (balanced to one flop): SI of
# each takes the previous QN, the first the net that the scan_in port reaches
# it by, and the pin toward the scan_out port moves onto the last QN.
# Returns the lengths.
proc pob_restitch {chains order {pairs {}}} {
  set block [ord::get_db_block]
  set n [llength $order]
  set nc [llength $chains]
  # Ends first, while the old chains stand.
  set ends {}
  foreach ch $chains {
    lassign $ch sin sout
    lappend ends [list [lindex [pob_chain_head $sin] 0] [pob_chain_tail $sout]]
  }
  # Cuts between chains, each moved on by one where it would end a chain on
  # a synchroniser's first stage.
  set cuts {0}
  for {set c 1} {$c < $nc} {incr c} {
    set k [expr {($c * $n) / $nc}]
    while {$k < $n && [pob_is_sync_first [lindex $order [expr {$k - 1}]] $pairs]} { incr k }
    lappend cuts $k
  }
  lappend cuts $n
  set lengths {}
  for {set c 0} {$c < $nc} {incr c} {
    set part [lrange $order [lindex $cuts $c] [expr {[lindex $cuts [expr {$c + 1}]] - 1}]]
    if {[pob_is_sync_first [lindex $part end] $pairs]} { error "restitch: a chain ends on [pob_plain_name [lindex $part end]]" }
    lassign [lindex $ends $c] prev tail
    foreach f $part {
      set si [$f findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $prev
      set prev [[$f findITerm QN] getNet]
      if {$prev eq "NULL"} {
        set prev [odb::dbNet_create $block "scan_q_[$f getName]"]
        [$f findITerm QN] connect $prev
      }
    }
    set old [$tail getNet]
    if {[$tail getObjectType] eq "dbITerm"} { $tail disconnect }
    $tail connect $prev
    if {$old ne "NULL" && $old ne $prev && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    lappend lengths [llength $part]
  }
  return $lengths
}

# Repeaters that drive nothing once the chains moved (repair had buffered
# some shift wires) go, and their nets with them; returns the count.
proc pob_drop_dead_repeaters {} {
  set block [ord::get_db_block]
  set n 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![pob_is_repeater $inst]} { continue }
      set y [$inst findITerm Y]
      set net [$y getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
      incr n; set again 1
    }
  }
  return $n
}

# All the top's chains again; returns summary pairs.
proc pob_top_restitch {first nports} {
  set chains [pob_top_chains $first $nports]
  set domains [pob_scan_domains]
  set pairs {}
  set all {}
  dict for {root ports} $chains {
    if {![dict exists $domains $root]} { error "restitch: no flops of $root" }
    set order [pob_sync_order [pob_leaf_order [dict get $domains $root]] $::LVL(sync_pairs)]
    set l [pob_restitch $ports $order $::LVL(sync_pairs)]
    lappend pairs restitch_${root} [join $l /]
    lappend all {*}$ports
    if {[tcl::mathfunc::max {*}$l] > 1500} { error "restitch: a chain of $root passes 1,500 flops" }
  }
  lappend pairs restitch_dead_repeaters [pob_drop_dead_repeaters]
  pob_scan_report $::DIR/reports/scan_chains.txt $all
  return $pairs
}
