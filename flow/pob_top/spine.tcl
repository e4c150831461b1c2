# partitions' clock pins off the net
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

# x of a partition's clock pin (dbu)
proc pob_clk_pin_x {inst} {
  set bb [[$inst findITerm clk] getBBox]
  return [expr {([$bb xMin] + [$bb xMax]) / 2}]
}

proc pob_spine_buf {name master x y} {
  set m [[ord::get_db] findMaster $master]
  if {$m eq "NULL"} { error "spine: no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $m $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::spine_insts $name
  return $inst
}

proc pob_spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::spine_nets $name
  return $net
}

# buffer at x1 fed from x0, repeated at most step apart
proc pob_spine_link {from x0 x1 y name master step} {
  set n [expr {max(0, int(ceil(abs($x1 - $x0) / double($step))) - 1)}]
  set net $from
  for {set i 1} {$i <= $n + 1} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($n + 1)}]
    set bname [expr {$i <= $n ? "${name}_r$i" : $name}]
    set b [pob_spine_buf $bname $master $x $y]
    [$b findITerm A] connect $net
    set net [pob_spine_net ${bname}_n]
    [$b findITerm Y] connect $net
  }
  return $net
}

# root, two levels of midpoints, a tap under each pin
proc pob_spine_build {parts y_um master step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$y_um * $dbu}]
  set step [expr {$step_um * $dbu}]
  set parts [lsort -command {apply {{a b} {expr {[pob_clk_pin_x $a] - [pob_clk_pin_x $b]}}}} $parts]
  set px [lmap p $parts {pob_clk_pin_x $p}]
  set l2 {}
  for {set k 0} {$k < 4} {incr k} {
    lappend l2 [expr {([lindex $px [expr {2*$k}]] + [lindex $px [expr {2*$k+1}]]) / 2.0}]
  }
  set l1 [list [expr {([lindex $l2 0] + [lindex $l2 1]) / 2.0}] [expr {([lindex $l2 2] + [lindex $l2 3]) / 2.0}]]
  set x0 [expr {([lindex $l1 0] + [lindex $l1 1]) / 2.0}]
  set ::spine_insts {}; set ::spine_nets {}

  set root [pob_spine_buf spine_root $master $x0 $y]
  [$root findITerm A] connect [[$block findBTerm clk] getNet]
  set n0 [pob_spine_net spine_root_n]
  [$root findITerm Y] connect $n0

  for {set h 0} {$h < 2} {incr h} {
    set n1 [pob_spine_link $n0 $x0 [lindex $l1 $h] $y spine_l1_$h $master $step]
    for {set q 0} {$q < 2} {incr q} {
      set k [expr {2*$h + $q}]
      set xk [lindex $l2 $k]
      set n2 [pob_spine_link $n1 [lindex $l1 $h] $xk $y spine_l2_$k $master $step]
      foreach p [lrange $parts [expr {2*$k}] [expr {2*$k+1}]] {
        set name spine_tap_[$p getName]
        set tap [pob_spine_buf $name $master [pob_clk_pin_x $p] $y]
        [$tap findITerm A] connect $n2
        set n3 [pob_spine_net ${name}_n]
        [$tap findITerm Y] connect $n3
        [$p findITerm clk] connect $n3
      }
    }
  }
}

# registers behind a clock load
proc pob_sink_registers {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName]]} { return [list [$inst getName]] }
  set regs {}
  foreach o [$inst getITerms] {
    if {![$o isOutputSignal] || [$o getNet] eq "NULL"} { continue }
    foreach it [[$o getNet] getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getSigType] ne "POWER"} { lappend regs {*}[pob_sink_registers $it] }
    }
  }
  return $regs
}

# k-means clusters of the clk loads, weighted by registers
proc pob_clusters {k} {
  set loads {}
  foreach it [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[$it isOutputSignal]} { continue }
    lassign [[$it getInst] getLocation] x y
    set regs [pob_sink_registers $it]
    lappend loads [list $x $y [expr {max(1, [llength $regs])}] $it $regs]
  }
  set loads [lsort -integer -index 0 $loads]
  set total 0
  foreach l $loads { incr total [lindex $l 2] }
  set centres {}
  set acc 0; set sx 0.0; set sy 0.0; set sw 0
  foreach l $loads {
    lassign $l x y w
    set sx [expr {$sx + $x * $w}]; set sy [expr {$sy + $y * $w}]; incr sw $w; incr acc $w
    if {$acc >= $total * ([llength $centres] + 1) / double($k) && [llength $centres] < $k} {
      lappend centres [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      set sx 0.0; set sy 0.0; set sw 0
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach l $loads {
      lassign $l x y
      set best 0; set bd 1e30
      for {set c 0} {$c < [llength $centres]} {incr c} {
        lassign [lindex $centres $c] cx cy
        set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$d < $bd} { set bd $d; set best $c }
      }
      lset members $best [concat [lindex $members $best] [list $l]]
    }
    set next {}
    foreach m $members {
      if {![llength $m]} { continue }
      set sx 0.0; set sy 0.0; set sw 0
      foreach l $m { lassign $l x y w; set sx [expr {$sx + $x * $w}]; set sy [expr {$sy + $y * $w}]; incr sw $w }
      lappend next [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
    }
    if {$next eq $centres} { break }
    set centres $next
  }
  set out {}
  foreach c $centres m $members {
    if {![llength $m]} { continue }
    set regs {}
    foreach l $m { lappend regs {*}[lindex $l 4] }
    lappend out [list {*}$c [lmap l $m {lindex $l 3}] $regs]
  }
  return $out
}

# a root buffer at each cluster's centre
proc pob_cluster_roots {clusters master} {
  set roots {}
  set i 0
  foreach c $clusters {
    lassign $c x y iterms regs
    set b [pob_spine_buf top_clk_c$i $master $x $y]
    [$b findITerm A] connect [[[ord::get_db_block] findBTerm clk] getNet]
    set net [pob_spine_net top_clk_c${i}_n]
    [$b findITerm Y] connect $net
    foreach it $iterms { $it disconnect; $it connect $net }
    lappend roots [list top_clk_c$i $x $regs]
    incr i
  }
  return $roots
}

# what the builder put above the cluster roots
proc pob_cut_builder_root {} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm clk] getNet]]
  set dead {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      set inst [$it getInst]
      if {[string match top_clk_c* [$inst getName]] || [string match spine_* [$inst getName]]} { continue }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { error "spine: [$inst getName] on the clk net above the clusters" }
      set out [[$inst findITerm Y] getNet]
      lappend dead $inst
      if {$out ne "NULL"} { lappend todo $out }
    }
  }
  set nets {}
  foreach inst $dead {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend nets $out }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    # the cluster roots move to the spine below
    foreach it [$net getITerms] { $it disconnect }
    odb::dbNet_destroy $net
  }
  return [llength $dead]
}

# cluster trunk from beside the spine's root to a feed under each cluster
proc pob_cluster_feeds {roots master y_um step_um} {
  set ::pob_roots_kept {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$y_um * $dbu}]
  set x0 [lindex [[$block findInst spine_root] getLocation] 0]
  set trunk [pob_spine_buf spine_ctrunk $master [expr {$x0 + 2 * $dbu}] $y]
  [$trunk findITerm A] connect [[$block findBTerm clk] getNet]
  set tnet [pob_spine_net spine_ctrunk_n]
  [$trunk findITerm Y] connect $tnet
  set out {}
  foreach r $roots {
    lassign $r name x regs
    set net [pob_spine_link $tnet $x0 $x $y ${name}_feed $master [expr {$step_um * $dbu}]]
    set root [$block findInst $name]
    set rnet [[$root findITerm Y] getNet]
    # The builder leaves a cluster of a few registers with no tree, and its
    # root then drives the registers itself. Such a root stays at the
    # cluster's centre under the feed: the feed, on the spine, would drive
    # them over the whole height of the die (a cluster of 16 registers of
    # the final revision's north centre broke the 60 ps clock slew at TT).
    set tree 0
    foreach it [$rnet getITerms] {
      if {[$it getInst] ne $root && [regexp {^(BUF|INV)} [[[$it getInst] getMaster] getName]]} { set tree 1 }
    }
    if {!$tree} {
      [$root findITerm A] disconnect
      [$root findITerm A] connect $net
      lappend ::pob_roots_kept $name
      lappend out [list [$net getName] $x $regs [list $name/A]]
      continue
    }
    # the feed takes the root's loads, one buffer less
    set loads {}
    foreach it [$rnet getITerms] {
      if {[$it getInst] eq $root} { continue }
      lappend loads [[$it getInst] getName]/[[$it getMTerm] getName]
      $it disconnect
      $it connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $rnet
    lappend out [list [$net getName] $x $regs $loads]
  }
  return $out
}

# arrival at a pin (ps), midway between early and late
proc pob_arrival {pin corner} {
  set a [pob_pin_arrival [get_pins $pin] $corner]
  if {$a eq ""} { error "spine: no clock arrival at $pin" }
  return $a
}

# mean arrival at the partition clock pins (ps)
proc pob_part_pin_mean {corner} {
  set vals {}
  foreach c [get_cells -filter "ref_name == pob_part" *] {
    set a [pob_pin_arrival [get_pins [get_full_name $c]/clk] $corner]
    if {$a eq ""} { error "spine: no clock arrival at [get_full_name $c]/clk" }
    lappend vals $a
  }
  return [expr {[tcl::mathop::+ {*}$vals] / double([llength $vals])}]
}

# spread of the partition's flops on its own tree, ps
# The view's shortest clock tree path ends at an SRAM clock pin, about 70 ps
# ahead of the earliest flop, so the flops' window is the view's longest path
# less this spread.
proc pob_part_flop_spread {corner} {
  set file [file dirname $::env(POB_PART_LEF)]/reports/cts_clock.txt
  set f [open $file]; set text [read $f]; close $f
  set found [regexp -all -inline -line "^$corner registers \\d+ insertion .*, spread (\[0-9.\]+) ps;" $text]
  if {![llength $found]} { error "spine: no $corner register spread in $file" }
  return [lindex $found end]
}

# middle of the partitions' flop window, ps
proc pob_part_window_mid {lib corner} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pob_part" *] -filter "name == clk"]
  set slew [get_property [lindex $pins 0] slew_max]
  lassign [pob_part_internal $lib $slew] imin imax
  return [expr {[pob_part_pin_mean $corner] + $imax - [pob_part_flop_spread $corner] / 2.0}]
}

# mean arrival of each cluster's registers (ps)
proc pob_cluster_means {roots corner} {
  set at [dict create]
  dict for {pin t} [dict get [pnr_clock_sinks clk] $corner] {
    if {abs($t) < 1e-6 && $t != 0} { set t [expr {$t * 1e12}] }
    dict set at [string map {\\ ""} [file dirname [get_full_name $pin]]] $t
  }
  set means {}
  foreach r $roots {
    lassign $r name - regs
    set sum 0.0; set n 0
    foreach g $regs {
      set g [string map {\\ ""} $g]
      if {[dict exists $at $g]} { set sum [expr {$sum + [dict get $at $g]}]; incr n }
    }
    if {!$n} { error "spine: no arrival at the registers of $name" }
    dict set means $name [expr {$sum / $n}]
  }
  return $means
}

# Delay stages ahead of each cluster bring its registers' mean arrival
# nearest the middle of the partitions' window, judged on the larger of the
# SS and FF misses. Three rounds after the first stage add or take out
# stages at the median stage delay.
proc pob_cluster_balance {roots libs master} {
  foreach r $roots { set stages([lindex $r 0]) {} }
  set names [lmap r $roots {lindex $r 0}]
  set gaps [pob_cluster_gaps $roots $libs]
  foreach name $names {
    if {[dict get $gaps ss $name] > 0} { lappend stages($name) [pob_feed_stage $name $master] }
  }
  if {![llength [get_cells -quiet clk_dly*]]} { error "spine: every cluster is late, so no stage was put in" }
  set gaps [pob_cluster_gaps $roots $libs]
  for {set round 0} {$round < 3} {incr round} {
    foreach corner {ss ff} { set step($corner) [pob_stage_step $corner] }
    foreach name $names {
      set gs [dict get $gaps ss $name]; set gf [dict get $gaps ff $name]
      set best 0; set bestv 1e30
      for {set n [expr {-[llength $stages($name)]}]} {$n <= 30 - [llength $stages($name)]} {incr n} {
        set v [expr {max(abs($gs - $n * $step(ss)), abs($gf - $n * $step(ff)))}]
        if {$v < $bestv - 0.5} { set bestv $v; set best $n }
      }
      for {set i 0} {$i < $best} {incr i} { lappend stages($name) [pob_feed_stage $name $master] }
      for {set i 0} {$i < -$best} {incr i} {
        pob_remove_stage [lindex $stages($name) end]
        set stages($name) [lrange $stages($name) 0 end-1]
      }
    }
    set gaps [pob_cluster_gaps $roots $libs]
  }
  return [lmap name $names {list $name [llength $stages($name)] [format %.1f [dict get $gaps ss $name]] [format %.1f [dict get $gaps ff $name]]}]
}

# median delay of the delay stages, ps
# A cluster's first stage adds less than that at the end of a long feed,
# since it loads the feed's wire less than the feed buffer did.
proc pob_stage_step {corner} {
  set d {}
  foreach c [get_cells -quiet clk_dly*] {
    set name [get_full_name $c]
    lappend d [expr {[pob_arrival $name/Y $corner] - [pob_arrival $name/A $corner]}]
  }
  if {![llength $d]} { error "spine: no delay stage to measure" }
  return [lindex [lsort -real $d] [expr {[llength $d] / 2}]]
}

# window middle less each cluster's mean (ps), corner -> name -> gap
proc pob_cluster_gaps {roots libs} {
  if {[info exists ::pob_grt] && $::pob_grt} { pob_grt_refresh } else { estimate_parasitics -placement }
  set gaps {}
  foreach corner {ss ff} {
    set target [pob_part_window_mid [dict get $libs $corner] $corner]
    dict for {name mean} [pob_cluster_means $roots $corner] { dict set gaps $corner $name [expr {$target - $mean}] }
  }
  return $gaps
}

# new and moved cells legal, their nets routed again, wires from the routes
proc pob_grt_refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# The whole clk tree is held as balanced, because repair would otherwise size
# its buffers for data paths and move the clusters.
proc pob_hold_clock_tree {{hold 1}} {
  set todo [list [[[ord::get_db_block] findBTerm clk] getNet]]
  set cells {}; set nets {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    lappend nets [$net getName]
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      set inst [$it getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} { continue }
      lappend cells [$inst getName]
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
    }
  }
  set command [expr {$hold ? "set_dont_touch" : "unset_dont_touch"}]
  $command [get_cells $cells]
  $command [get_nets $nets]
  return [llength $cells]
}

# a stage out: its loads back on its input net
proc pob_remove_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach it [$out getITerms] {
    if {[$it getInst] eq $inst} { continue }
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  set ::spine_insts [lsearch -all -inline -not -exact $::spine_insts $name]
}

# one stage ahead of the given loads
proc pob_delay_stage {loads master {location {}}} {
  set place [expr {[llength $location] ? [list -location $location] : {}}]
  set b [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] {*}$place \
    -buffer_name clk_dly -net_name clk_dly_n]
  if {[catch {$b getName} name]} { set name [get_full_name $b] }
  lappend ::spine_insts $name
  return $name
}

# A cluster's delay stages stand ahead of its feed buffer, which keeps
# driving the cluster. Each stage then drives one buffer input, and adds the
# same delay however large the cluster is.
proc pob_feed_stage {name master} {
  set block [ord::get_db_block]
  set feed [$block findInst [string range $name 0 end-2]]
  if {$feed eq "NULL"} { error "spine: no feed buffer for $name" }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$feed getLocation] x y
  return [pob_delay_stage [list [$feed getName]/A] $master [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
}

# delay stages ahead of a cluster's feed, the nearest first
proc pob_feed_chain {name} {
  set block [ord::get_db_block]
  set feed [$block findInst [string range $name 0 end-2]]
  set chain {}
  set net [[$feed findITerm A] getNet]
  while {1} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq "" || ![string match clk_dly* [$driver getName]]} { break }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# clusters as the clock stage left them
proc pob_cluster_find {} {
  set block [ord::get_db_block]
  set out {}
  foreach inst [$block getInsts] {
    if {![regexp {^top_clk_c\d+_feed$} [$inst getName]]} { continue }
    set feed [[$inst findITerm Y] getNet]
    set net $feed
    while {1} {
      set next ""
      foreach it [$net getITerms] {
        if {![$it isOutputSignal] && [string match clk_dly* [[$it getInst] getName]]} {
          set next [[[$it getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} { break }
      set net $next
    }
    set loads {}; set regs {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      lappend loads [[$it getInst] getName]/[[$it getMTerm] getName]
      lappend regs {*}[pob_sink_registers $it]
    }
    lappend out [list [$feed getName] [lindex [$inst getLocation] 0] $regs $loads]
  }
  return $out
}

# arrival span of each cluster's registers, ps
proc pob_cluster_spans {roots corner} {
  set at [dict create]
  dict for {pin t} [dict get [pnr_clock_sinks clk] $corner] {
    dict set at [string map {\\ ""} [file dirname [get_full_name $pin]]] $t
  }
  set spans {}
  foreach r $roots {
    lassign $r name - regs
    set vals {}
    foreach g $regs {
      set g [string map {\\ ""} $g]
      if {[dict exists $at $g]} { lappend vals [dict get $at $g] }
    }
    if {![llength $vals]} { error "spine: no arrival at the registers of $name" }
    dict set spans $name [list [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals]]
  }
  return $spans
}

# window of the partitions' flops, ps
proc pob_part_window {lib corner} {
  set lo 1e9; set hi -1e9
  set spread [pob_part_flop_spread $corner]
  foreach c [get_cells -filter "ref_name == pob_part" *] {
    set pin [get_pins [get_full_name $c]/clk]
    lassign [pob_part_internal $lib [get_property $pin slew_max]] imin imax
    set a [pob_arrival [get_full_name $pin] $corner]
    set lo [expr {min($lo, $a + $imax - $spread)}]; set hi [expr {max($hi, $a + $imax)}]
  }
  return [list $lo $hi]
}

# On the parasitics read by the ECO the delay stages are set again, so that
# the clock's spread over every register is least at SS and FF together.
# Stages ahead of the spine's root move all the partitions, and each cluster
# gains or loses stages at the stage delay that the layout's own stages show.
# A register later than reg_arrival_max at SS costs four times its excess,
# so the spread gives way to the insertion budget while it has room.
proc pob_cluster_rebalance {libs master} {
  set ceiling $::LVL(reg_arrival_max)
  set roots [pob_cluster_find]
  set dly [get_cells -quiet clk_dly*]
  if {![llength $roots] || ![llength $dly]} { error "spine: no cluster or delay stage found" }
  foreach corner {ss ff} {
    set step($corner) [pob_stage_step $corner]
    set spans($corner) [pob_cluster_spans $roots $corner]
    lassign [pob_part_window [dict get $libs $corner] $corner] plo($corner) phi($corner)
  }
  foreach r $roots { set chain([lindex $r 0]) [pob_feed_chain [lindex $r 0]] }
  set best ""
  for {set p 0} {$p <= 8} {incr p} {
    set pick {}
    foreach r $roots {
      set name [lindex $r 0]
      set bn 0; set bv 1e30
      for {set n [expr {-[llength $chain($name)]}]} {$n <= 12} {incr n} {
        set v 0.0
        foreach corner {ss ff} {
          lassign [dict get $spans($corner) $name] lo hi
          set shift [expr {$p * $step($corner)}]
          set span [expr {max($hi + $n * $step($corner), $phi($corner) + $shift) - min($lo + $n * $step($corner), $plo($corner) + $shift)}]
          set v [expr {max($v, $span)}]
        }
        lassign [dict get $spans(ss) $name] lo hi
        set v [expr {$v + 4.0 * max(0.0, $hi + $n * $step(ss) - $ceiling)}]
        if {$v < $bv - 0.5 || ($v < $bv + 0.5 && abs($n) < abs($bn))} { set bv $v; set bn $n }
      }
      dict set pick $name $bn
    }
    foreach corner {ss ff} {
      set lo [expr {$plo($corner) + $p * $step($corner)}]; set hi [expr {$phi($corner) + $p * $step($corner)}]
      dict for {name n} $pick {
        lassign [dict get $spans($corner) $name] clo chi
        set lo [expr {min($lo, $clo + $n * $step($corner))}]; set hi [expr {max($hi, $chi + $n * $step($corner))}]
      }
      set spread($corner) [expr {$hi - $lo}]
      set latest($corner) $hi
    }
    set v [expr {max($spread(ss), $spread(ff)) + 4.0 * max(0.0, $latest(ss) - $ceiling)}]
    if {$best eq "" || $v < [lindex $best 0] - 0.5} { set best [list $v $p $pick $spread(ss) $spread(ff) $latest(ss)] }
  }
  lassign $best - p pick sss sff late
  for {set i 0} {$i < $p} {incr i} { pob_delay_stage [list spine_root/A] $master }
  set out [list [list spine $p [format %.1f $sss] [format %.1f $sff] [format %.1f $late]]]
  dict for {name n} $pick {
    for {set i 0} {$i < $n} {incr i} { pob_feed_stage $name $master }
    for {set i 0} {$i < -$n} {incr i} {
      pob_remove_stage [lindex $chain($name) 0]
      set chain($name) [lrange $chain($name) 1 end]
    }
    lappend out [list $name $n]
  }
  return $out
}

# flat less top mean arrival for the port delays, ps (func.sdc, POB_FLAT_GAP)
proc pob_flat_gap {libs part_flops} {
  set sinks [pnr_clock_sinks clk]
  foreach corner {ss ff} {
    set top [dict values [dict get $sinks $corner]]
    set n [llength $top]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / double($n)}]
    set np [expr {$part_flops * [llength [get_cells -filter "ref_name == pob_part" *]]}]
    set part [pob_part_window_mid [dict get $libs $corner] $corner]
    set flat($corner) [expr {($np * $part + $n * $top_mean) / double($np + $n)}]
    set gap($corner) [expr {$flat($corner) - $top_mean}]
  }
  return [list [expr {max(0.0, -$gap(ss))}] [expr {max(0.0, $gap(ff))}] \
    [expr {max(0.0, $gap(ss))}] [expr {max(0.0, -$gap(ff))}]]
}
