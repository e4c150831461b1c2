source [file dirname [file normalize [info script]]]/regions.tcl

# SRAM clock pins off their nets
proc pob_sram_clock_off {} {
  set off {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set it [$inst findITerm clk]
    set net [$it getNet]
    if {$net eq "NULL"} { error "clock: [$inst getName] has no clock net" }
    lappend off [list $inst [$net getName]]
    $it disconnect
  }
  if {![llength $off]} { error "clock: no SRAM clock pin found" }
  return $off
}

# ungated register tree nets by level, {net x y} at the driver
# An SRAM behind a clock gate would lose its clock whenever the gate is shut.
proc pob_tree_nets {level} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set parent [dict create]
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set leaf 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      set inst [$it getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { dict set parent [$out getName] $net; lappend todo $out }
      } else { set leaf 1 }
    }
    if {$leaf && $net ne $root} { lappend leaves $net }
  }
  set nets [dict create]
  foreach n $leaves { dict set nets [$n getName] $n }
  for {set l 0} {$l < $level} {incr l} {
    set up [dict create]
    dict for {name net} $nets {
      if {[dict exists $parent $name] && [dict get $parent $name] ne $root} {
        set p [dict get $parent $name]
        dict set up [$p getName] $p
      }
    }
    set nets $up
  }
  set out {}
  dict for {name net} $nets {
    set drv [pob_net_driver $net]
    if {$drv eq ""} { continue }
    lassign [$drv getLocation] x y
    lappend out [list $net $x $y]
  }
  return $out
}

proc pob_net_driver {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
  return ""
}

# Each SRAM clock pin hangs on the ungated tree net of the given level whose
# driver is nearest, through its own buffer beside the pin so that the edge
# stays sharp (closing notes, asap7). The SRAM is then clocked a little before
# the gated registers, which eases its 50 ps of hold at the cost of setup on
# the pointer chase (project specification, section Clocking).
# The SRAM buffers of one such net get a driver of their own beside the net's
# driver and fed from the same net, because on the net itself their load
# slowed the register branch that shares it.
proc pob_sram_clock_on {off level buf driver} {
  set cands [pob_tree_nets $level]
  if {![llength $cands]} { error "clock: no tree net of level $level" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taken {}
  set groups [dict create]
  foreach pair $off {
    lassign $pair inst oldnet
    set it [$inst findITerm clk]
    set bb [$it getBBox]
    set px [expr {([$bb xMin] + [$bb xMax]) / 2}]
    set py [expr {([$bb yMin] + [$bb yMax]) / 2}]
    set best ""; set bd 1e30
    foreach c $cands {
      lassign $c net x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < $bd} { set bd $d; set best $net }
    }
    $it connect $best
    # buffer just outside the macro's pin edge, in the channel
    set ib [$inst getBBox]
    set bx [expr {$px < ([$ib xMin] + [$ib xMax]) / 2 ? [$ib xMin] - 3 * $dbu : [$ib xMax] + 3 * $dbu}]
    insert_buffer -buffer_cell $buf -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {double($bx) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name sram_clkbuf -net_name sram_clk
    dict lappend groups [$best getName] [[pob_net_driver [$it getNet]] getName]/A
    lappend taken [$inst getName]:[$best getName]
  }

  # own driver for each tree net's SRAM buffers
  set block [ord::get_db_block]
  dict for {name pins} $groups {
    set net [$block findNet $name]
    set up [pob_net_driver $net]
    set feed [[$up findITerm A] getNet]
    lassign [$up getLocation] x y
    insert_buffer -buffer_cell $driver -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clkdrv -net_name sram_clkroot
    set first [$block findInst [lindex [split [lindex $pins 0] /] 0]]
    set a [[pob_net_driver [[$first findITerm A] getNet]] findITerm A]
    $a disconnect
    $a connect $feed
  }
  return $taken
}

# rising clock arrival at a pin, mean of early and late, ps
proc pob_pin_arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# clock report, summary pairs prefixed with tag
proc pob_clock_report {file tag} {
  set sinks {}
  set srams [lmap c [get_cells -filter "ref_name == $::POB(sram)" *] {get_full_name $c}]
  dict for {corner pins} [pnr_clock_sinks clk] {
    dict for {pin t} $pins {
      if {[get_full_name [$pin instance]] in $srams} { continue }
      dict set sinks $corner $pin $t
    }
  }
  if {![dict size $sinks]} { error "clock: no register arrival (is the tree built?)" }
  # port registers (regions.tcl)
  set portregs {}
  foreach bt [[ord::get_db_block] getBTerms] {
    if {[$bt getName] in {clk scan_en} || [string match scan_* [$bt getName]]} { continue }
    foreach f [pob_port_flops $bt] { lappend portregs "[$f getName]/CLK" }
  }
  set portregs [lsort -unique $portregs]
  set o [open $file a]
  puts $o "== $tag"
  set pairs {}
  dict for {corner pins} $sinks {
    set vals [dict values $pins]
    set mn [tcl::mathfunc::min {*}$vals]
    set mx [tcl::mathfunc::max {*}$vals]
    set mean [expr {[tcl::mathop::+ {*}$vals] / double([llength $vals])}]
    set pmax 0.0
    dict for {pin t} $pins {
      if {[get_full_name $pin] in $portregs} { set pmax [pob_max $pmax [expr {abs($t - $mean)}]] }
    }
    set srams {}
    foreach inst [get_cells -filter "ref_name == $::POB(sram)" *] {
      set a [pob_pin_arrival [get_pins [get_full_name $inst]/clk] $corner]
      lappend srams [get_full_name $inst]=[expr {$a eq "" ? "none" : [format %.1f $a]}]
    }
    puts $o [format "%s registers %d insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps; port registers %d, largest offset from the mean %.1f ps" \
      $corner [llength $vals] $mn $mean $mx [expr {$mx - $mn}] [llength $portregs] $pmax]
    puts $o "$corner sram clock arrival ps: $srams"
    lappend pairs ${tag}_${corner}_insertion_max_ps [format %.1f $mx] ${tag}_${corner}_insertion_mean_ps [format %.1f $mean] \
      ${tag}_${corner}_spread_ps [format %.1f [expr {$mx - $mn}]] ${tag}_${corner}_port_offset_ps [format %.1f $pmax]
  }
  # clock slew at the worst corner, against a bar of 60 ps at typical
  set smax 0.0; set sworst ""
  foreach pin [dict keys [lindex [dict values $sinks] 0]] {
    set s [get_property $pin slew_max]
    if {$s > $smax} { set smax $s; set sworst [get_full_name $pin] }
  }
  puts $o [format "clock slew at registers, worst corner: %.1f ps at %s" $smax $sworst]
  lappend pairs ${tag}_clock_slew_max_ps [format %.1f $smax]
  close $o
  foreach corner {ss ff} {
    set f [open $file a]; puts $f "-- report_clock_skew -corner $corner"; close $f
    report_clock_skew -corner $corner -digits 1 >> $file
  }
  return $pairs
}

proc pob_max {a b} { expr {$a > $b ? $a : $b} }

# scan_en tree, SE pins reached and largest fanout
proc pob_scan_en_tree {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set todo [list $net]
  set bufs 0; set se 0; set fo 0
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set n 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { continue }
      incr n
      set inst [$it getInst]
      if {[pob_is_repeater $inst]} {
        incr bufs
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
      } elseif {[[$it getMTerm] getName] eq "SE"} { incr se }
    }
    set fo [pob_max $fo $n]
  }
  return [list scan_en_buffers $bufs scan_en_se_pins $se scan_en_max_fanout $fo]
}

# gate copies, one per k-means cluster of at most size registers that span
# at most span um (half the perimeter of their box)
proc pob_clone_gates {size span} {
  set block [ord::get_db_block]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} { continue }
    set gclk [[$inst findITerm GCLK] getNet]
    set points {}
    foreach it [$gclk getITerms] {
      if {![$it isInputSignal]} { continue }
      lassign [[$it getInst] getLocation] x y
      lappend points [list $x $y $it]
    }
    if {![llength $points]} { continue }
    set k [expr {int(ceil(double([llength $points]) / $size))}]
    set reach [expr {$span * [$block getDbUnitsPerMicron]}]
    while {1} {
      lassign [pob_kmeans $points $k] centres groups
      if {[tcl::mathfunc::max {*}[lmap g $groups {llength $g}]] <= $size
          && [tcl::mathfunc::max {*}[lmap g $groups {pob_span $g}]] <= $reach} { break }
      incr k
    }
    if {$k < 2} { continue }
    for {set i 0} {$i < $k} {incr i} {
      set members [lindex $groups $i]
      if {![llength $members]} { continue }
      set copy $inst
      if {$i > 0} {
        set copy [odb::dbInst_create $block $master [$inst getName]_copy$i]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gclk getName]_copy$i]
        [$copy findITerm GCLK] connect $net
        foreach m $members {
          set it [lindex $m 2]
          $it disconnect
          $it connect $net
        }
        incr made
      }
      lassign [lindex $centres $i] cx cy
      $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
      $copy setPlacementStatus PLACED
    }
  }
  global_connect
  return $made
}

proc pob_span {points} {
  if {![llength $points]} { return 0 }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pob_kmeans {points k} {
  set points [lsort -integer -index 0 $points]
  set n [llength $points]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lrange [lindex $points [expr {int(($i + 0.5) * $n / $k)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach p $points {
      lassign $p x y
      set best 0
      set bd 1e18
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $bd} { set bd $d; set best $i }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set next {}
    foreach g $groups c $centres {
      if {![llength $g]} { lappend next $c; continue }
      set sx 0.0
      set sy 0.0
      foreach p $g { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
      lappend next [list [expr {$sx / [llength $g]}] [expr {$sy / [llength $g]}]]
    }
    set centres $next
  }
  return [list $centres $groups]
}

# gate Vt, and the strong cell for a large fanout
proc pob_gate_cells {vt strong fanout} {
  set db [ord::get_db]
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> stem]} { continue }
    set loads 0
    foreach it [[[$inst findITerm GCLK] getNet] getITerms] { if {[$it isInputSignal]} { incr loads } }
    if {$loads >= $fanout} {
      set stem $strong
      incr n
    }
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_$vt]
  }
  return $n
}
