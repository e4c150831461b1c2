# repeaters, one input pin A
proc pob_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc pob_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# flops that a port reaches or is reached from, through up to four repeaters
proc pob_port_flops {bterm} {
  set found {}
  set nets [list [$bterm getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || $depth > 4} { continue }
    foreach it [$net getITerms] {
      set inst [$it getInst]
      set pin [[$it getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$it isOutputSignal]} { continue }
        if {[pob_is_flop $inst] && $pin eq "D"} { lappend found $inst }
        if {[pob_is_repeater $inst]} {
          foreach o [$inst getITerms] { if {[$o isOutputSignal]} { lappend nets [$o getNet] [expr {$depth + 1}] } }
        }
      } else {
        if {![$it isOutputSignal]} { continue }
        if {[pob_is_flop $inst]} { lappend found $inst }
        if {[pob_is_repeater $inst]} { lappend nets [[$inst findITerm A] getNet] [expr {$depth + 1}] }
      }
    }
  }
  return $found
}

# edge of a placed pin
proc pob_pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach bp [$bterm getBPins] {
    set bb [$bp getBBox]
    if {[$bb yMax] >= [$die yMax]} { return top }
    if {[$bb yMin] <= [$die yMin]} { return bottom }
    if {[$bb xMin] <= [$die xMin]} { return left }
    if {[$bb xMax] >= [$die xMax]} { return right }
  }
  return ""
}

# port registers in bands along their edges (project specification, section
# Ports of pob_part)
proc pob_port_regions {edges depth {skip {clk rst_n scan_*}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set d [expr {int($depth * $dbu)}]
  set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]
  array set box [list \
    top    [list $x0 [expr {$y1 - $d}] $x1 $y1] \
    bottom [list $x0 $y0 $x1 [expr {$y0 + $d}]] \
    left   [list $x0 $y0 [expr {$x0 + $d}] $y1] \
    right  [list [expr {$x1 - $d}] $y0 $x1 $y1]]
  array set members {}
  foreach bt [$block getBTerms] {
    set name [$bt getName]
    set skipped 0
    foreach s $skip { if {[string match $s $name]} { set skipped 1 } }
    if {$skipped} { continue }
    set e [pob_pin_edge $bt]
    if {$e ni $edges} { continue }
    foreach f [pob_port_flops $bt] { set members($e,[$f getName]) $f }
  }
  set counts {}
  foreach e $edges {
    set insts [lmap k [array names members $e,*] {set members($k)}]
    if {![llength $insts]} { continue }
    set region [odb::dbRegion_create $block port_$e]
    odb::dbBox_create $region {*}$box($e)
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region port_$e]
    foreach i $insts { $group addInst $i }
    lappend counts $e [llength $insts]
  }
  return $counts
}

# The bands go once global placement has drawn the registers to their edges,
# so that repair buffers and legalisation are free around them.
proc pob_drop_regions {} {
  set block [ord::get_db_block]
  foreach g [$block getGroups] { odb::dbGroup_destroy $g }
  foreach r [$block getRegions] { odb::dbRegion_destroy $r }
}

# Soft blockages (the SRAM channel mouths) go once global placement has used
# them. A DEF blockage cannot be both soft and partial, and OpenROAD's
# reader, which sign-off uses, refuses one that is (DEFPARS-6543).
proc pob_drop_blockages {} {
  set block [ord::get_db_block]
  foreach b [$block getBlockages] { if {[$b isSoft]} { odb::dbBlockage_destroy $b } }
}

# A bank mux that reads both macros of a pair goes into the channel between
# them, so that one wire a bit leaves the channel instead of two (DR-8).
proc pob_channel_regions {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    set macros {}
    foreach short [split $name +] {
      foreach i [$block getInsts] {
        if {[[$i getMaster] isBlock] && [regexp "(^|\[./\])${short}\$" [$i getName]]} { lappend macros $i }
      }
    }
    # readers of each macro's rd_out
    array unset readers
    foreach m $macros {
      foreach it [$m getITerms] {
        if {![string match rd_out* [[$it getMTerm] getName]]} { continue }
        set net [$it getNet]
        if {$net eq "NULL"} { continue }
        foreach r [$net getITerms] {
          if {[$r isInputSignal] && ![[[$r getInst] getMaster] isBlock]} {
            dict set readers([$m getName]) [[$r getInst] getName] [$r getInst]
          }
        }
      }
    }
    set both {}
    if {[llength $macros] == 2} {
      lassign $macros a b
      if {[info exists readers([$a getName])] && [info exists readers([$b getName])]} {
        foreach {n inst} $readers([$a getName]) {
          if {[dict exists $readers([$b getName]) $n]} { lappend both $inst }
        }
      }
    }
    if {![llength $both]} { lappend counts $name 0; continue }
    set region [odb::dbRegion_create $block chan_$name]
    odb::dbBox_create $region [expr {int($x0*$dbu)}] [expr {int($y0*$dbu)}] [expr {int($x1*$dbu)}] [expr {int($y1*$dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region chan_$name]
    foreach i $both { $group addInst $i }
    lappend counts $name [llength $both]
  }
  return $counts
}
