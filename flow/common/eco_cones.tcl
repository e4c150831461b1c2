# Registers, ports, macros and clock gates keep their names from synthesis
# to layout, while gates and nets do not, so a cone is copied down to them.

# cell kinds
proc eco_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  switch -regexp -- $name {
    {^(DFF|SDF|DHL|DLL)} { return reg }
    {^ICG}               { return gate }
    {^TIE}               { return tie }
    {^(FILLER|TAPCELL|DECAP)} { return phys }
    {^(BUF|HB)}          { return buf }
    {^INV}               { return inv }
  }
  return comb
}

# Synthesis names a register after its RTL name and the cell it inferred
# ($_DFF_P_, $_SDFF_PP0_), so a register that gains a clear changes its
# suffix. Registers are matched on the name without it.
proc eco_reg_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# driver of a net: {port NAME}, {ITERM}, or {}
proc eco_driver {net} {
  foreach bt [$net getBTerms] {
    if {[$bt getIoType] eq "INPUT"} { return [list port [$bt getName]] }
  }
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return [list iterm $it] }
  }
  return {}
}

proc eco_inputs {inst} {
  set pins {}
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend pins [[$it getMTerm] getName] $it }
  }
  return [lsort -stride 2 -index 0 $pins]
}

# Value of the logic behind a net for one set of random patterns, 64 at a
# time. Registers, ports, macros and clock gates take values drawn from
# their names, so that both netlists see the same patterns, and each cell
# computes its Liberty function.
proc eco_value {net} {
  if {[info exists ::eco_values($net)]} { return $::eco_values($net) }
  set ::eco_values($net) 0
  set drv [eco_driver $net]
  if {$drv eq ""} {
    set value 0
  } elseif {[lindex $drv 0] eq "port"} {
    set value [eco_pattern "P:[lindex $drv 1]"]
  } else {
    set it [lindex $drv 1]
    set inst [$it getInst]
    set pin [[$it getMTerm] getName]
    switch [eco_kind $inst] {
      reg   { set value [eco_pattern "R:[eco_reg_name [$inst getName]]/$pin"] }
      macro - gate { set value [eco_pattern "M:[$inst getName]/$pin"] }
      default {
        set master [[$inst getMaster] getName]
        foreach {name input} [eco_inputs $inst] { set v($name) [eco_value [$input getNet]] }
        set value [expr "([eco_function_expr $master $pin]) & 0xffffffffffffffff"]
      }
    }
  }
  set ::eco_values($net) $value
  return $value
}

# 64 pattern bits of a bound, the same in every session
# (splitmix64 on the name's checksums, since a CRC alone is linear and gave
# patterns that hid a change)
proc eco_pattern {name} {
  set m 0xffffffffffffffff
  set z [expr {(([zlib crc32 $name] << 32) | [zlib adler32 $name]) + ($::eco_round + 1) * 0x9e3779b97f4a7c15}]
  set z [expr {(($z ^ ($z >> 30)) * 0xbf58476d1ce4e5b9) & $m}]
  set z [expr {(($z ^ ($z >> 27)) * 0x94d049bb133111eb) & $m}]
  return [expr {$z ^ ($z >> 31)}]
}

# Liberty function of an output pin as a Tcl expression on the array v
proc eco_function_expr {master pin} {
  set key $master/$pin
  if {![info exists ::eco_functions($key)]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set f [get_property $lib_pin function]
    if {$f eq ""} { error "eco: $master/$pin has no function" }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $f {$v(&)} f
    regsub -all {\m1\M} $f {(-1)} f
    set ::eco_functions($key) [string map {! ~ * & + |} $f]
  }
  return $::eco_functions($key)
}

# clock source of a register or gate: the clock gate or port behind the
# buffers of its clock pin
proc eco_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set drv [eco_driver $net]
    if {$drv eq ""} { return undriven }
    if {[lindex $drv 0] eq "port"} { return "port [lindex $drv 1]" }
    set up [[lindex $drv 1] getInst]
    switch [eco_kind $up] {
      gate { return "gate [$up getName]" }
      buf - inv { set net [[$up findITerm A] getNet] }
      default { return "cell [$up getName]" }
    }
  }
  return undriven
}

# endpoints of the netlist and their signatures: register data and clock,
# clock gate enables, macro inputs and output ports
proc eco_endpoints {{rounds 16}} {
  set block [ord::get_db_block]
  set values [dict create]
  for {set ::eco_round 0} {$::eco_round < $rounds} {incr ::eco_round} {
    array unset ::eco_values
    foreach {key net} [eco_endpoint_nets] {
      dict lappend values $key [format %016llx [eco_value $net]]
    }
  }
  set ends {}
  foreach inst [$block getInsts] {
    set kind [eco_kind $inst]
    if {$kind ni {reg gate}} { continue }
    set name [expr {$kind eq "reg" ? [eco_reg_name [$inst getName]] : [$inst getName]}]
    lappend ends [list $kind $name CLK] [eco_clock_source $inst]
  }
  array unset ::eco_support
  foreach {key net} [eco_endpoint_nets] {
    set support [eco_support $net]
    dict lappend values $key [format %08x%08x [zlib crc32 $support] [zlib adler32 $support]]
  }
  dict for {key v} $values { lappend ends $key [join $v -] }
  return $ends
}

# Registers, ports and macro pins that a net depends on. Random patterns
# rarely reach logic behind a wide compare (an address decode), so an
# endpoint whose support moved counts as changed as well.
proc eco_support {net} {
  if {[info exists ::eco_support($net)]} { return $::eco_support($net) }
  set ::eco_support($net) {}
  set drv [eco_driver $net]
  if {$drv eq ""} {
    set support {}
  } elseif {[lindex $drv 0] eq "port"} {
    set support [list "P:[lindex $drv 1]"]
  } else {
    set inst [[lindex $drv 1] getInst]
    switch [eco_kind $inst] {
      reg { set support [list "R:[eco_reg_name [$inst getName]]"] }
      macro - gate { set support [list "M:[$inst getName]"] }
      default {
        set support {}
        foreach {name input} [eco_inputs $inst] { lappend support {*}[eco_support [$input getNet]] }
        set support [lsort -unique $support]
      }
    }
  }
  set ::eco_support($net) $support
  return $support
}

proc eco_endpoint_nets {} {
  set block [ord::get_db_block]
  set ends {}
  foreach inst [$block getInsts] {
    set kind [eco_kind $inst]
    if {$kind ni {reg gate macro}} { continue }
    set name [expr {$kind eq "reg" ? [eco_reg_name [$inst getName]] : [$inst getName]}]
    foreach {pin it} [eco_inputs $inst] {
      if {$pin ne "CLK" && [[$it getNet] getSigType] ne "CLOCK"} { lappend ends [list $kind $name $pin] [$it getNet] }
    }
  }
  foreach bt [$block getBTerms] {
    if {[$bt getIoType] eq "OUTPUT"} { lappend ends [list port [$bt getName] {}] [$bt getNet] }
  }
  return $ends
}

proc eco_write_endpoints {file ends} {
  set f [open $file w]
  foreach {key sig} $ends { puts $f [list $key $sig] }
  close $f
}

proc eco_read_endpoints {file} {
  set ends [dict create]
  set f [open $file]
  while {[gets $f line] >= 0} { dict set ends [lindex $line 0] [lindex $line 1] }
  close $f
  return $ends
}

# Cone copy. A net becomes a reference that the database session resolves:
# {reg NAME PIN}, {port NAME}, {macro NAME PIN} or {gate NAME PIN} at the
# bounds, and {new N} for a net of the copied gates.
proc eco_cone_net {net} {
  if {[info exists ::eco_refs($net)]} { return $::eco_refs($net) }
  set drv [eco_driver $net]
  if {$drv eq ""} { error "eco: undriven net [$net getName] in a cone" }
  if {[lindex $drv 0] eq "port"} { return [set ::eco_refs($net) [list port [lindex $drv 1]]] }
  set it [lindex $drv 1]
  set inst [$it getInst]
  set pin [[$it getMTerm] getName]
  switch [eco_kind $inst] {
    reg   { set ref [list reg [eco_reg_name [$inst getName]] $pin] }
    macro { set ref [list macro [$inst getName] $pin] }
    gate  { set ref [list gate [$inst getName] $pin] }
    buf   { set ref [eco_cone_net [[$inst findITerm A] getNet]] }
    default {
      set ref [list new [incr ::eco_net_count]]
      set ::eco_refs($net) $ref
      set name [$inst getName]
      if {![info exists ::eco_cell_pins($name)]} {
        set ::eco_cell_pins($name) {}
        lappend ::eco_cell_order $name
        set ::eco_cell_master($name) [[$inst getMaster] getName]
        foreach {p input} [eco_inputs $inst] {
          lappend ::eco_cell_pins($name) $p [eco_cone_net [$input getNet]]
        }
      }
      lappend ::eco_cell_pins($name) $pin $ref
    }
  }
  set ::eco_refs($net) $ref
  return $ref
}

# Compares the netlist in the session with the endpoints of the revision's
# own netlist (REFERENCE), and writes the changed endpoints' cones to FILE.
# Returns the summary pairs.
proc eco_cones_write {reference file report} {
  set block [ord::get_db_block]
  set new_ends [eco_endpoints]
  set old_ends [eco_read_endpoints $reference]
  set changed {}
  set added {}
  set removed {}
  set new_regs [dict create]
  foreach {key sig} $new_ends {
    lassign $key kind name pin
    if {$kind eq "reg"} { dict set new_regs $name 1 }
    if {![dict exists $old_ends $key]} {
      if {$kind eq "reg" && $pin eq "CLK"} { lappend added $name; continue }
      if {$kind ne "reg"} { error "eco: new endpoint $key has no counterpart in the revision's netlist" }
    } elseif {[dict get $old_ends $key] eq $sig} {
      continue
    }
    if {$pin eq "CLK"} { error "eco: the clock of $name changed ($sig)" }
    if {$kind eq "port"} { error "eco: output port $name changed; ports are driven by registers or buffers only" }
    lappend changed $key
  }
  dict for {key sig} $old_ends {
    lassign $key kind name pin
    if {$kind eq "reg" && $pin eq "CLK" && ![dict exists $new_regs $name]} { lappend removed $name }
    if {$kind in {gate macro port} && [lsearch -exact $new_ends $key] < 0} {
      error "eco: endpoint $key is gone from the new netlist"
    }
  }

  # cones and added registers
  set ::eco_net_count 0
  set ::eco_cell_order {}
  array unset ::eco_refs
  array unset ::eco_cell_pins
  set ends {}
  set regs [dict create]
  foreach inst [$block getInsts] {
    if {[eco_kind $inst] in {reg gate macro}} {
      dict set regs [expr {[eco_kind $inst] eq "reg" ? [eco_reg_name [$inst getName]] : [$inst getName]}] $inst
    }
  }
  foreach key $changed {
    lassign $key kind name pin
    set net [[[dict get $regs $name] findITerm $pin] getNet]
    lappend ends [list $kind $name $pin [eco_cone_net $net]]
  }
  set new_regs {}
  foreach name $added {
    set inst [dict get $regs $name]
    set outputs {}
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { lappend outputs [[$it getMTerm] getName] }
    }
    lappend new_regs [list $name [$inst getName] [[$inst getMaster] getName] [eco_clock_source $inst] $outputs]
  }
  set cells [lmap name $::eco_cell_order {list $name $::eco_cell_master($name) $::eco_cell_pins($name)}]

  set f [open $file w]
  puts $f [list set eco_ends $ends]
  puts $f [list set eco_cells $cells]
  puts $f [list set eco_added $new_regs]
  puts $f [list set eco_removed $removed]
  close $f

  set f [open $report w]
  foreach key $changed { puts $f "changed [join $key { }]" }
  foreach name $added { puts $f "added $name" }
  foreach name $removed { puts $f "removed $name" }
  foreach cell $cells { puts $f "cone_cell [lindex $cell 0] [lindex $cell 1]" }
  close $f
  set leaves {}
  foreach cell $cells {
    foreach {pin ref} [lindex $cell 2] { if {[lindex $ref 0] ne "new"} { lappend leaves $ref } }
  }
  return [list eco_endpoints_changed [llength $changed] eco_registers_added [llength $added] \
            eco_registers_removed [llength $removed] eco_cone_cells [llength $cells] \
            eco_cone_leaves [llength [lsort -unique $leaves]]]
}

# Clock gates and clock nets are not to be touched in the database. A pin
# is moved with the flags lifted for the call alone.
proc eco_connect {it net} {
  set inst [$it getInst]
  set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  set old [$it getNet]
  if {$old ne "NULL"} { lappend flags $old [$old isDoNotTouch] }
  foreach {object flag} $flags { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $it disconnect }
  $it connect $net
  foreach {object flag} $flags { $object setDoNotTouch $flag }
}

# loads of a net: input pins and output ports
proc eco_loads {net} {
  set n 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr n } }
  foreach bt [$net getBTerms] { if {[$bt getIoType] ne "INPUT"} { incr n } }
  return $n
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# Database net of a cone reference. An input port's net feeds its port
# buffer alone, so a cone reads the buffer's output and the port keeps one
# load.
proc eco_resolve {ref} {
  lassign $ref kind name pin
  set block [ord::get_db_block]
  switch $kind {
    new { return [dict get $::eco_nets $name] }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else { continue } }]
      if {[llength $loads] == 1 && [eco_kind [[lindex $loads 0] getInst]] eq "buf"} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      error "eco: port $name has no port buffer"
    }
    reg {
      if {![dict exists $::eco_regs $name]} { error "eco: no register $name in the database" }
      set inst [dict get $::eco_regs $name]
    }
    default {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no $kind $name in the database" }
    }
  }
  # Synthesis and the scan swap both leave QN-only flops (DFFHQN, SDFH), so
  # a register's pin carries the same polarity in both.
  set it [$inst findITerm $pin]
  if {$it eq "NULL"} { error "eco: $name ([[$inst getMaster] getName]) has no pin $pin" }
  set net [$it getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net "$::eco_prefix[incr ::eco_net_index]"]
    eco_connect $it $net
    return $net
  }
  # An output that drives one repair buffer alone keeps it so: the new loads
  # go behind the buffer. On a flop that drove 0.6 fF, three loads on QN
  # added 53 ps to an old crossing path.
  set loads [lmap l [$net getITerms] { if {[$l isInputSignal]} { set l } else { continue } }]
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    set buffer [[lindex $loads 0] getInst]
    if {[eco_kind $buffer] eq "buf" && ![string match HB* [[$buffer getMaster] getName]]} {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && [$out getSigType] ne "CLOCK"} { return $out }
    }
  }
  return $net
}

# Removes the cells left with no load, from NETS backwards. Registers,
# macros, clock gates, clock-tree cells, ties, port buffers and cells that
# are not to be touched stay. Returns the removed cells' names.
proc eco_sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_loads $net] > 0} { continue }
    set drv [eco_driver $net]
    if {$drv eq "" || [lindex $drv 0] eq "port"} { continue }
    set inst [[lindex $drv 1] getInst]
    if {[eco_kind $inst] ni {comb buf inv} || [$inst isDoNotTouch]} { continue }
    set keep 0
    set inputs {}
    foreach it [$inst getITerms] {
      set n [$it getNet]
      if {$n eq "NULL" || [$n getSigType] in {POWER GROUND}} { continue }
      if {[$n getSigType] eq "CLOCK" || [llength [$n getBTerms]]} { set keep 1 }
      if {[$it isOutputSignal] && [eco_loads $n] > 0} { set keep 1 }
      if {[$it isInputSignal]} { lappend inputs [$n getName] }
    }
    if {$keep} { continue }
    set outputs [lmap it [$inst getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { [$it getNet] getName } else { continue }
    }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach o $outputs {
      set n [$block findNet $o]
      if {$n ne "NULL" && ![llength [$n getITerms]] && ![llength [$n getBTerms]]} { odb::dbNet_destroy $n }
    }
    lappend names {*}$inputs
  }
  return $removed
}

# A removed register leaves its scan chain: whatever its QN fed on the chain
# (the next SI, a buffer towards it or scan_out) takes its SI net.
proc eco_unstitch {inst} {
  set si [[$inst findITerm SI] getNet]
  set qn [[$inst findITerm QN] getNet]
  set moved {}
  if {$qn ne "NULL"} {
    foreach it [$qn getITerms] {
      if {![$it isInputSignal]} { continue }
      set pin [[$it getMTerm] getName]
      if {$pin eq "SI" || [eco_kind [$it getInst]] eq "buf"} {
        eco_connect $it $si
        lappend moved [$it getInst]
      }
    }
    foreach bt [$qn getBTerms] { error "eco: removed register [$inst getName] drives port [$bt getName]" }
    if {[eco_loads $qn] > 0} { error "eco: removed register [$inst getName] still has loads on [$qn getName]" }
  }
  return $moved
}

# centre of an instance
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Starting places of the new cells: each moves to the mean of its neighbours
# (drivers of its inputs, loads of its outputs) for a few rounds, starting at
# its endpoint register. Detailed placement then legalizes them.
proc eco_place_new {cells starts} {
  set pos [dict create]
  foreach inst $cells { dict set pos $inst [dict get $starts $inst] }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set xs 0; set ys 0; set n 0
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set others {}
        if {[$it isOutputSignal]} {
          foreach load [lrange [$net getITerms] 0 24] { if {[$load isInputSignal]} { lappend others [$load getInst] } }
        } else {
          set drv [eco_driver $net]
          if {[lindex $drv 0] eq "iterm"} { lappend others [[lindex $drv 1] getInst] }
        }
        foreach o $others {
          if {[dict exists $pos $o]} { lassign [dict get $pos $o] x y } else { lassign [eco_centre $o] x y }
          set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr n
        }
      }
      if {$n} { dict set pos $inst [list [expr {$xs / $n}] [expr {$ys / $n}]] }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  dict for {inst xy} $pos {
    lassign $xy x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x) - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y) - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# registers of the database by clock source
proc eco_clock_sinks {} {
  set sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_kind $inst] ne "reg"} { continue }
    dict lappend sinks [eco_clock_source $inst] $inst
  }
  return $sinks
}

# The database's clock gates may be copies of synthesis's, named after it
# with a suffix. A source matches its own name or such a copy.
proc eco_same_source {db_source netlist_source} {
  lassign $db_source kind name
  lassign $netlist_source nkind nname
  if {$kind ne $nkind} { return 0 }
  return [expr {$name eq $nname || [string match "${nname}_*" $name]}]
}

# Copies the cones of the file written by eco_cones_write into the
# database, reconnects the changed endpoints, sweeps what they no longer
# need, adds and removes registers, and places the new cells. Returns a dict
# of the added, removed and rewired cells' names.
proc eco_cones_apply {file prefix} {
  source $file
  set block [ord::get_db_block]
  set ::eco_prefix $prefix
  set ::eco_net_index 0
  set ::eco_regs [dict create]
  foreach inst [$block getInsts] {
    if {[eco_kind $inst] eq "reg"} { dict set ::eco_regs [eco_reg_name [$inst getName]] $inst }
  }
  set added {}
  set flops {}
  set starts [dict create]

  # added registers, clocked once placed
  foreach reg $eco_added {
    lassign $reg name full master source outputs
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $full]
    if {$inst eq "NULL"} { error "eco: cannot add register $full ($master)" }
    foreach pin $outputs { eco_connect [$inst findITerm $pin] [eco_new_net "$prefix[incr ::eco_net_index]"] }
    dict set ::eco_regs $name $inst
    lappend added $inst
    lappend flops [list $inst $source]
  }

  # cone nets and cells
  set ::eco_nets [dict create]
  set refs {}
  foreach cell $eco_cells {
    foreach {pin ref} [lindex $cell 2] { if {[lindex $ref 0] eq "new"} { lappend refs [lindex $ref 1] } }
  }
  foreach n [lsort -integer -unique $refs] { dict set ::eco_nets $n [eco_new_net "${prefix}n$n"] }
  set index 0
  set cell_insts [dict create]
  foreach cell $eco_cells {
    lassign $cell from master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}c[incr index]"]
    if {$inst eq "NULL"} { error "eco: cannot add $master for $from" }
    foreach {pin ref} $pins { eco_connect [$inst findITerm $pin] [eco_resolve $ref] }
    dict set cell_insts $from $inst
    lappend added $inst
  }

  # the old cones in the database, which bound what the sweep may remove
  set cone [dict create]
  foreach end $eco_ends {
    lassign $end kind name pin ref
    set inst [expr {$kind eq "reg" ? [dict get $::eco_regs $name] : [$block findInst $name]}]
    if {$inst in $added} { continue }
    set stack [list [[$inst findITerm $pin] getNet]]
    while {[llength $stack]} {
      set stack [lassign $stack net]
      if {$net eq "NULL"} { continue }
      set drv [eco_driver $net]
      if {[lindex $drv 0] ne "iterm"} { continue }
      set d [[lindex $drv 1] getInst]
      if {[eco_kind $d] ni {comb buf inv} || [dict exists $cone [$d getName]]} { continue }
      dict set cone [$d getName] 1
      foreach it [$d getITerms] { if {[$it isInputSignal]} { lappend stack [$it getNet] } }
    }
  }

  # endpoints onto their new cones
  set old {}
  set rewired {}
  foreach end $eco_ends {
    lassign $end kind name pin ref
    set inst [expr {$kind eq "reg" ? [dict get $::eco_regs $name] : [$block findInst $name]}]
    set it [$inst findITerm $pin]
    set net [$it getNet]
    if {$net ne "NULL"} { lappend old [$net getName] }
    eco_connect $it [eco_resolve $ref]
    lappend rewired [$inst getName]
  }

  # starts: each new cell at the first endpoint that reaches it
  foreach end $eco_ends {
    lassign $end kind name pin ref
    set inst [expr {$kind eq "reg" ? [dict get $::eco_regs $name] : [$block findInst $name]}]
    if {$inst in $added} { continue }
    set at [eco_centre $inst]
    set stack [list [eco_resolve $ref]]
    while {[llength $stack]} {
      set stack [lassign $stack net]
      set drv [eco_driver $net]
      if {[lindex $drv 0] ne "iterm"} { continue }
      set d [[lindex $drv 1] getInst]
      if {[lsearch -exact $added $d] < 0 || [dict exists $starts $d]} { continue }
      dict set starts $d $at
      foreach it [$d getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend stack [$it getNet] }
      }
    }
  }
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $added {
    if {![dict exists $starts $inst]} { dict set starts $inst $middle }
  }

  # removed registers leave their chain, then the cells that only fed them
  set removed [eco_sweep $old]
  set unstitched {}
  foreach name $eco_removed {
    set inst [dict get $::eco_regs $name]
    set d [[$inst findITerm D] getNet]
    lappend unstitched {*}[lmap i [eco_unstitch $inst] {$i getName}]
    set qn [[$inst findITerm QN] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$qn ne "NULL" && ![llength [$qn getITerms]] && ![llength [$qn getBTerms]]} { odb::dbNet_destroy $qn }
    if {$d ne "NULL"} { lappend removed {*}[eco_sweep [list [$d getName]]] }
  }

  # places, then the added registers' clocks from the nearest register of
  # the same source
  eco_place_new $added $starts
  if {[llength $flops]} {
    set sinks [eco_clock_sinks]
    foreach pair $flops {
      lassign $pair inst source
      lassign [eco_centre $inst] x y
      set best ""
      dict for {db_source regs} $sinks {
        if {![eco_same_source $db_source $source]} { continue }
        foreach r $regs {
          if {$r in $added} { continue }
          lassign [eco_centre $r] rx ry
          set d [expr {abs($rx - $x) + abs($ry - $y)}]
          if {$best eq "" || $d < $bestd} { set best $r; set bestd $d }
        }
      }
      if {$best eq ""} { error "eco: no register clocked from $source for [$inst getName]" }
      eco_connect [$inst findITerm CLK] [[$best findITerm CLK] getNet]
    }
  }
  return [dict create added [lmap i $added {$i getName}] removed $removed old_cone [dict keys $cone] \
            flops [lmap p $flops {[lindex $p 0] getName}] rewired $rewired unstitched $unstitched]
}

# cells and their masters, taps and fill left out
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} { continue }
    dict set cells [$inst getName] $master
  }
  return $cells
}

# pins and places of every signal net
proc eco_net_pins {} {
  set d [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach it [$net getITerms] {
      lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]@[[$it getInst] getLocation]"
    }
    dict set d [$net getName] [lsort $pins]
  }
  return $d
}

proc eco_lock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked [$inst getName] }
  }
  return $locked
}

proc eco_unlock {locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Cells and nets that the change did not reach are kept from the repair,
# because the final revision's parasitics predate its own timing ECO, and on
# the nets that this ECO added the repair read hold misses that sign-off
# had passed. Nets of the new cells stay free. Returns what was held.
proc eco_hold_unchanged {added} {
  set block [ord::get_db_block]
  set free [dict create]
  set new [dict create]
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    dict set new $name 1
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL"} { dict set free [[$it getNet] getName] 1 }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]] || [$inst isDoNotTouch]} { continue }
    $inst setDoNotTouch 1
    lappend held inst [$inst getName]
  }
  foreach net [$block getNets] {
    if {[dict exists $free [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} { continue }
    $net setDoNotTouch 1
    lappend held net [$net getName]
  }
  return $held
}

proc eco_release {held} {
  set block [ord::get_db_block]
  foreach {kind name} $held {
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} { $object setDoNotTouch 0 }
  }
}

# The wires of every net whose pins changed or moved go; the incremental
# global route then routes them again. Returns their names.
proc eco_clear_touched {before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
  }
  return $touched
}

# Detailed route of the touched nets. On a routed block it can stop with
# DRT-1231 on a pin of a net that was not touched (closing notes, asap7):
# the named cells' nets lose their wires too and the route runs again.
proc eco_detailed_route {layers report} {
  lassign [split $layers -] lo hi
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set status [catch {detailed_route -bottom_routing_layer $lo -top_routing_layer $hi -output_drc $report -verbose 1} message]
    if {!$status} { return [expr {$attempt - 1}] }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
    set cleared 0
    foreach word [regexp -all -inline {[^\s/:,()]+} $message] {
      set inst [$block findInst $word]
      if {$inst eq "NULL"} { continue }
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
      }
    }
    if {!$cleared} { error $message }
    puts "eco: DRT-1231, $cleared more nets cleared, route $attempt again"
    global_route -start_incremental
    global_route -end_incremental
  }
}

# Cells added, removed and resized against the start. The [frozen] except
# list (one TOML string a line) names the removed and resized cells and the
# added flops, the changes that placement and clock_tree count; sign-off
# fails a name that matches no change, so added gates are left out.
proc eco_changes {before flops file} {
  set after [eco_cells]
  set added {}; set removed {}; set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} { lappend added $name } elseif {[dict get $before $name] ne $master} { lappend resized $name }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} { lappend removed $name }
  }
  set f [open $file w]
  foreach name [lsort [concat $removed $resized $flops]] { puts $f "  '$name'," }
  close $f
  set f [open [file rootname $file]_cells.txt w]
  foreach name $added { puts $f "added $name [dict get $after $name]" }
  foreach name $removed { puts $f "removed $name [dict get $before $name]" }
  foreach name $resized { puts $f "resized $name [dict get $before $name] [dict get $after $name]" }
  close $f
  return [list added $added removed $removed resized $resized]
}
