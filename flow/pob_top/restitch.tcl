# clock net of a flop
proc pob_leaf_net {inst} { return [[$inst findITerm CLK] getNet] }

# net from a scan_in port to its chain's first SI, and that flop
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

# pin toward a scan_out port from the chain's last QN
# The walk goes back through a buffer only while its output feeds the port
# alone. Moving a buffer that also fed logic took the logic with it, and 42
# registers of the merge then differed from the synthesised netlist
# (sign-off, equiv).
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

# top chains as placed, domain -> {scan_in scan_out} pairs
proc pob_top_chains {first nports} {
  set d [dict create]
  for {set k $first} {$k < $nports} {incr k} {
    lassign [pob_chain_head "scan_in\[$k\]"] net head
    dict lappend d [pob_clock_root $head] [list "scan_in\[$k\]" "scan_out\[$k\]"]
  }
  return $d
}

# flops by leaf net, leaves by their driver's place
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

# flop name without escapes
proc pob_plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

# A synchroniser's first stage must feed its second stage alone (sign-off,
# crossings), so in a chain it stands right before the second and never at a
# chain's end (project specification, sections Clocks, reset and scan and Scan
# chains). A pair of which this domain holds one stage only stops the stage.
proc pob_sync_order {order pairs} {
  set placed 0
  foreach pair $pairs {
    lassign $pair p1 p2
    set names [lmap f $order {pob_plain_name $f}]
    set i1 [lsearch -exact $names $p1]
    set i2 [lsearch -exact $names $p2]
    if {$i1 < 0 && $i2 < 0} { continue }
    if {$i1 < 0 || $i2 < 0} { error "restitch: $p1 and $p2 are not in one clock domain" }
    set f2 [lindex $order $i2]
    set order [lreplace $order $i2 $i2]
    if {$i2 < $i1} { incr i1 -1 }
    set order [linsert $order [expr {$i1 + 1}] $f2]
    incr placed
  }
  return [list $order $placed]
}

proc pob_is_sync_first {inst pairs} {
  set name [pob_plain_name $inst]
  foreach pair $pairs { if {[lindex $pair 0] eq $name} { return 1 } }
  return 0
}

# first stages whose QN does not drive their second stage's SI
proc pob_sync_unpaired {pairs} {
  set block [ord::get_db_block]
  set byname [dict create]
  foreach inst [$block getInsts] { dict set byname [pob_plain_name $inst] $inst }
  set bad {}
  foreach pair $pairs {
    lassign [lmap n $pair {dict get $byname $n}] first second
    if {[[$first findITerm QN] getNet] ne [[$second findITerm SI] getNet]} { lappend bad [lindex $pair 0] }
  }
  return $bad
}

# stitch the ordered flops into balanced chains
proc pob_restitch {chains order {pairs {}}} {
  set block [ord::get_db_block]
  set n [llength $order]
  set nc [llength $chains]
  # ends first, while the old chains stand
  set ends {}
  foreach ch $chains {
    lassign $ch sin sout
    lappend ends [list [lindex [pob_chain_head $sin] 0] [pob_chain_tail $sout]]
  }
  # cuts between chains, off a synchroniser's first stage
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

# repeaters left driving nothing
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

# The top's chains are stitched again once the clock tree stands, in the
# order of the tree's leaves, so that consecutive flops share their leaf net.
# In placement order neighbours hung on gate branches that part early in the
# tree, and with the OCV derates nearly every shift path missed hold (hold
# repair put a cell on 7,313 of them).
proc pob_top_restitch {first nports} {
  set chains [pob_top_chains $first $nports]
  set domains [pob_scan_domains]

  # synchroniser wrappers among the scan flops
  set flops {}
  dict for {root fl} $domains { lappend flops {*}[lmap f $fl {pob_plain_name $f}] }
  set sync [pob_sync_pairs $flops $::LVL(sync_wrappers)]

  set pairs {}
  set all {}
  set placed 0
  dict for {root ports} $chains {
    if {![dict exists $domains $root]} { error "restitch: no flops of $root" }
    lassign [pob_sync_order [pob_leaf_order [dict get $domains $root]] $sync] order n
    incr placed $n
    set l [pob_restitch $ports $order $sync]
    lappend pairs restitch_${root} [join $l /]
    lappend all {*}$ports
    if {[tcl::mathfunc::max {*}$l] > 1500} { error "restitch: a chain of $root passes 1,500 flops" }
  }
  if {$placed != [llength $sync]} { error "restitch: $placed of [llength $sync] synchroniser pairs are on a restitched chain" }
  set unpaired [pob_sync_unpaired $sync]
  if {[llength $unpaired]} { error "restitch: not followed by its second stage: [join $unpaired {, }]" }
  lappend pairs sync_pairs_stitched [llength $sync]
  lappend pairs restitch_dead_repeaters [pob_drop_dead_repeaters]
  pob_scan_report $::DIR/reports/scan_chains.txt $all
  return $pairs
}
