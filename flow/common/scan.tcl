proc pob_net_of_port {name} {
  set bt [[ord::get_db_block] findBTerm $name]
  if {$bt eq "NULL"} { error "scan: no port $name" }
  return [$bt getNet]
}

# Scan is inserted by odb script, because the router has no scan commands and
# scan_replace crashes on asap7. Every flop becomes its scan twin (project
# specification, section Scan chains), with SE on scan_en and SI open until
# the stitch. A flop without a twin is a fault upstream, since synthesis bars
# them.
proc pob_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set se_net [pob_net_of_port scan_en]
  array set twin $::POB(scan_twin)
  set n 0
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(R|L|SL)$} $m -> stem vt]} { continue }
    if {![info exists twin($stem)]} { error "scan: $m has no scan twin" }
    set new [$db findMaster $twin($stem)_ASAP7_75t_$vt]
    set name [$inst getName]
    set conn {}
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL"} { lappend conn [[$it getMTerm] getName] $net }
    }
    set loc [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set ni [odb::dbInst_create $block $new $name]
    foreach {pin net} $conn {
      set it [$ni findITerm $pin]
      if {$it eq "NULL"} { error "scan: $twin($stem) has no pin $pin" }
      $it connect $net
    }
    [$ni findITerm SE] connect $se_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $ni setLocation {*}$loc
      $ni setOrient $orient
      $ni setPlacementStatus $status
    }
    incr n
  }
  return $n
}

# chains by location, balanced to one flop
# The flops are cut into equal groups by x, and each group is walked in a
# snake by rows. Shape u walks the west half of a group up and the east half
# down, so that a chain starts and ends at the south edge beside the scan
# ports. The scan_out path is timed with the other ports' budget.
proc pob_scan_stitch {chains {domain_flops {}} {shape snake}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$domain_flops eq {}} {
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend domain_flops $inst }
    }
  }
  set nchains [llength $chains]
  set nflops [llength $domain_flops]
  if {$nflops == 0} { error "scan: no scan flop to stitch" }
  # sort by x, cut into equal groups
  set byx [lsort -command {apply {{a b} {
    set xa [lindex [$a getLocation] 0]; set xb [lindex [$b getLocation] 0]
    expr {$xa < $xb ? -1 : $xa > $xb ? 1 : 0}}}} $domain_flops]
  set lengths {}
  set row_h [expr {int($::POB(row_h) * $dbu)}]
  for {set c 0} {$c < $nchains} {incr c} {
    set lo [expr {($c * $nflops) / $nchains}]
    set hi [expr {(($c + 1) * $nflops) / $nchains - 1}]
    set group [lrange $byx $lo $hi]
    if {$shape eq "u"} {
      set half [expr {[llength $group] / 2}]
      set order [concat [pob_scan_snake [lrange $group 0 [expr {$half - 1}]] $row_h 1] \
                        [pob_scan_snake [lrange $group $half end] $row_h -1]]
    } else {
      set order [pob_scan_snake $group $row_h 1]
    }
    lassign [lindex $chains $c] sin sout
    set prev [pob_net_of_port $sin]
    foreach f $order {
      set si [$f findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $prev
      set qn [$f findITerm QN]
      set prev [$qn getNet]
      if {$prev eq "NULL"} {
        # an unread flop output still drives the chain
        set prev [odb::dbNet_create $block "scan_q_[$f getName]"]
        $qn connect $prev
      }
    }
    # last flop drives scan_out, the port's tie cell goes
    set out_bt [$block findBTerm $sout]
    set out_net [$out_bt getNet]
    foreach it [$out_net getITerms] {
      if {[$it isOutputSignal]} {
        set drv [$it getInst]
        odb::dbInst_destroy $drv
      }
    }
    # port moves onto the last QN's net
    $out_bt connect $prev
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} { odb::dbNet_destroy $out_net }
    lappend lengths [llength $order]
  }
  return $lengths
}

# snake by rows of four cell rows, dir 1 up and -1 down
proc pob_scan_snake {group row_h dir} {
  set keyed {}
  foreach f $group {
    lassign [$f getLocation] x y
    set r [expr {$dir * ($y / ($row_h * 4))}]
    lappend keyed [list $r [expr {($r % 2) ? -$x : $x}] $f]
  }
  return [lmap k [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]}}} $keyed] {lindex $k 2}]
}

# clock port that reaches a flop, its domain for the chain rule
proc pob_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 64} {incr hop} {
    if {$net eq "NULL"} { return "" }
    set bts [$net getBTerms]
    if {[llength $bts]} { return [[lindex $bts 0] getName] }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst]; break } }
    if {$drv eq ""} { return "" }
    set in [$drv findITerm CLK]
    if {$in eq "NULL"} { set in [$drv findITerm A] }
    if {$in eq "NULL"} { return "" }
    set net [$in getNet]
  }
  return ""
}

# scan flops by clock root
proc pob_scan_domains {} {
  set d [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { dict lappend d [pob_clock_root $inst] $inst }
  }
  return $d
}

# chain report, lengths and flops in order
proc pob_scan_report {file chains} {
  set block [ord::get_db_block]
  set o [open $file w]
  foreach ch $chains {
    lassign $ch sin sout
    set net [pob_net_of_port $sin]
    set n 0
    set seen {}
    while {1} {
      set next {}
      foreach it [$net getITerms] {
        if {[[$it getMTerm] getName] eq "SI"} { set next [$it getInst]; break }
      }
      if {$next eq {} || [dict exists $seen [$next getName]]} { break }
      dict set seen [$next getName] 1
      incr n
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} { break }
    }
    set ends [expr {[$net getBTerms] ne {} && [[lindex [$net getBTerms] 0] getName] eq $sout}]
    puts $o "$sin $sout length $n reaches_out $ends"
  }
  close $o
}
