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

# 64 pattern bits of a bound, the same in every session (splitmix64 on the
# name's checksums, since a CRC alone is linear and gave patterns that hid a
# change). Every fourth round is uniform, the others lean to 0 (1 in 4 and
# 1 in 8) or to 1 (3 in 4), so that compares against mostly-zero or
# mostly-one constants are reached too.
proc eco_pattern {name} {
  set draws {}
  for {set k 0} {$k < 3} {incr k} { lappend draws [eco_draw $name [expr {$::eco_round * 3 + $k}]] }
  lassign $draws a b c
  switch [expr {$::eco_round % 4}] {
    0 { return $a }
    1 { return [expr {$a & $b}] }
    2 { return [expr {$a & $b & $c}] }
    3 { return [expr {$a | $b}] }
  }
}

proc eco_draw {name index} {
  set m 0xffffffffffffffff
  set z [expr {((([zlib crc32 $name] << 32) | [zlib adler32 $name]) + ($index + 1) * 0x9e3779b97f4a7c15) & $m}]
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

# registers and clock gates of the netlist with their clock sources
proc eco_endpoints {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [eco_kind $inst]
    if {$kind ni {reg gate}} { continue }
    set name [expr {$kind eq "reg" ? [eco_reg_name [$inst getName]] : [$inst getName]}]
    lappend ends [list $kind $name CLK] [eco_clock_source $inst]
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

# registers, ports and macro pins that a net depends on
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

# Values of NETS over the rounds, with their support, as one string a net
proc eco_signatures {nets {rounds 16}} {
  set values [dict create]
  for {set ::eco_round 0} {$::eco_round < $rounds} {incr ::eco_round} {
    array unset ::eco_values
    foreach net $nets { dict lappend values $net [format %016llx [eco_value $net]] }
  }
  set sigs [dict create]
  dict for {net v} $values {
    set support [eco_support $net]
    dict set sigs $net "[join $v -]/[format %08x%08x [zlib crc32 $support] [zlib adler32 $support]]"
  }
  return $sigs
}

# A signature is matched to a database net only where its values are
# neither constant nor rare. Two nets that differ on a rare event (a write
# decode) would otherwise look alike.
proc eco_matchable {sig} {
  set ones 0
  set values [split [lindex [split $sig /] 0] -]
  foreach v $values { incr ones [regexp -all 1 [format %llb 0x$v]] }
  set bits [expr {64 * [llength $values]}]
  return [expr {$ones >= $bits / 32 && $ones <= $bits - $bits / 32}]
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
      set ::eco_ref_nets([lindex $ref 1]) $net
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

# The changed endpoints are the points that the equivalence checker lists
# between the revision's own netlist and the new one (DIFFERENCES, one
# "NAME data" or "NAME input" a line), with registers paired by name.
# Registers of one netlist alone are added or removed, and the clock of a
# kept register or gate must not move. The cones of the changed endpoints
# are written to FILE. Returns the summary pairs.
proc eco_cones_write {reference differences file report} {
  set block [ord::get_db_block]
  set new_ends [eco_endpoints]
  set old_ends [eco_read_endpoints $reference]
  set changed {}
  set added {}
  set removed {}
  foreach {key source} $new_ends {
    lassign $key kind name
    if {![dict exists $old_ends $key]} {
      if {$kind ne "reg"} { error "eco: clock gate $name has no counterpart in the revision's netlist" }
      lappend added $name
      lappend changed [list reg $name D]
    } elseif {[dict get $old_ends $key] ne $source} {
      error "eco: the clock of $name moved from [dict get $old_ends $key] to $source"
    }
  }
  dict for {key source} $old_ends {
    lassign $key kind name
    if {[lsearch -exact $new_ends $key] >= 0} { continue }
    if {$kind ne "reg"} { error "eco: clock gate $name is gone from the new netlist" }
    lappend removed $name
  }
  set f [open $differences]
  while {[gets $f line] >= 0} {
    lassign $line name point
    # the database escapes the brackets of a flattened name
    set name [string map {[ \\[ ] \\]} $name]
    set key [list [expr {$point eq "data" ? "reg" : "gate"}] $name CLK]
    if {[lsearch -exact $new_ends $key] < 0} { error "eco: no [lindex $key 0] $name for the point $line" }
    lappend changed [list [lindex $key 0] $name [expr {$point eq "data" ? "D" : "ENA"}]]
  }
  close $f

  # cones and added registers
  set ::eco_net_count 0
  set ::eco_cell_order {}
  array unset ::eco_refs
  array unset ::eco_ref_nets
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

  set sigs {}
  set nets [lmap n [lsort -integer [array names ::eco_ref_nets]] {set ::eco_ref_nets($n)}]
  set by_net [eco_signatures $nets]
  # inputs of each cone net's gate, for the reuse rule of eco_reusable
  set inputs [dict create]
  foreach name $::eco_cell_order {
    set in {}
    set out {}
    foreach {pin ref} $::eco_cell_pins($name) {
      if {[lindex $ref 0] ne "new"} { continue }
      if {[[[$block findInst $name] findITerm $pin] isOutputSignal]} { lappend out [lindex $ref 1] } else { lappend in [lindex $ref 1] }
    }
    foreach n $out { dict set inputs $n $in }
  }
  foreach n [lsort -integer [array names ::eco_ref_nets]] { lappend sigs $n [dict get $by_net $::eco_ref_nets($n)] }

  set f [open $file w]
  puts $f [list set eco_ends $ends]
  puts $f [list set eco_sigs $sigs]
  puts $f [list set eco_inputs $inputs]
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

proc eco_destroy {inst} {
  set held {}
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0; lappend held $net }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $held { $net setDoNotTouch 1 }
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
    new {
      if {![dict exists $::eco_nets $name]} {
        if {[eco_reusable $name]} {
          dict set ::eco_used $name 1
          return [$block findNet [dict get $::eco_matches $name]]
        }
        eco_add_cell [dict get $::eco_drivers $name]
      }
      return [dict get $::eco_nets $name]
    }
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

# A cone net is taken from the database where a net there has its
# signature and its values are neither constant nor rare. A rare net (a
# write decode) behind it looks the same in both netlists whatever feeds
# it, so every net behind such a rare net must have a counterpart too: at
# the top an old net behind the register port's decode agreed with the new
# one on every pattern, and 17 err_part registers came out unequal.
proc eco_reusable {n} {
  if {![eco_matchable [dict get $::eco_sig_of $n]] || ![dict exists $::eco_matches $n]} { return 0 }
  return [eco_safe $n]
}

proc eco_safe {n} {
  if {[info exists ::eco_safe($n)]} { return $::eco_safe($n) }
  set safe [expr {[eco_matchable [dict get $::eco_sig_of $n]] || [eco_known $n]}]
  foreach i [dict get $::eco_inputs_of $n] {
    if {!$safe} { break }
    set safe [eco_safe $i]
  }
  set ::eco_safe($n) $safe
  return $safe
}

proc eco_known {n} {
  if {[info exists ::eco_known($n)]} { return $::eco_known($n) }
  set known [dict exists $::eco_matches $n]
  foreach i [dict get $::eco_inputs_of $n] {
    if {!$known} { break }
    set known [eco_known $i]
  }
  set ::eco_known($n) $known
  return $known
}

# one cone cell, its outputs on new nets and its inputs resolved
proc eco_add_cell {cell} {
  lassign $cell from master pins
  set m [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $m "${::eco_prefix}c[incr ::eco_cell_index]"]
  if {$inst eq "NULL"} { error "eco: cannot add $master for $from" }
  lappend ::eco_new_cells $inst
  foreach {pin ref} $pins {
    if {[[$m findMTerm $pin] getIoType] ne "OUTPUT"} { continue }
    set net [eco_new_net "${::eco_prefix}n[lindex $ref 1]"]
    dict set ::eco_nets [lindex $ref 1] $net
    eco_connect [$inst findITerm $pin] $net
  }
  foreach {pin ref} $pins {
    if {[[$m findMTerm $pin] getIoType] eq "OUTPUT"} { continue }
    eco_connect [$inst findITerm $pin] [eco_resolve $ref]
  }
}

# database nets for the signatures of the cone nets: values first over
# every signal net, support only where the values agree
proc eco_db_matches {sigs} {
  set wanted [dict create]
  dict for {n sig} $sigs { dict lappend wanted [lindex [split $sig /] 0] $n }
  set matches [dict create]
  if {![dict size $wanted]} { return $matches }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lindex [eco_driver $net] 0] eq "iterm"} { lappend nets $net }
  }
  array unset ::eco_support
  set values [dict create]
  for {set ::eco_round 0} {$::eco_round < 16} {incr ::eco_round} {
    array unset ::eco_values
    foreach net $nets { dict lappend values $net [format %016llx [eco_value $net]] }
  }
  dict for {net v} $values {
    set key [join $v -]
    if {![dict exists $wanted $key]} { continue }
    set support [eco_support $net]
    set hash [format %08x%08x [zlib crc32 $support] [zlib adler32 $support]]
    foreach n [dict get $wanted $key] {
      if {![dict exists $matches $n] && [lindex [split [dict get $sigs $n] /] 1] eq $hash} {
        dict set matches $n [$net getName]
      }
    }
  }
  return $matches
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
    eco_destroy $inst
    foreach o $outputs {
      set n [$block findNet $o]
      if {$n ne "NULL" && ![llength [$n getITerms]] && ![llength [$n getBTerms]]} { odb::dbNet_destroy $n }
    }
    lappend names {*}$inputs
  }
  return $removed
}

# A removed register leaves its scan chain: the next SI pin (or the port
# buffer of scan_out) that its QN reaches through buffers takes its SI net.
# Returns that net's name and the nets passed on the way, for the sweep.
proc eco_unstitch {inst} {
  set si [[$inst findITerm SI] getNet]
  set stack [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL" || [$net getName] in $seen} { continue }
    lappend seen [$net getName]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} { continue }
      set load [$it getInst]
      set out [expr {[eco_kind $load] eq "buf" ? [[$load findITerm Y] getNet] : "NULL"}]
      if {[[$it getMTerm] getName] eq "SI" || ($out ne "NULL" && [llength [$out getBTerms]])} {
        eco_connect $it $si
      } elseif {$out ne "NULL"} {
        lappend stack $out
      }
    }
  }
  return [list [$si getName] $seen]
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

  # Cone nets that the database already carries (the same values and
  # support) are taken as they are, and only the cells behind the others
  # are added, as the endpoints ask for them.
  set ::eco_matches [eco_db_matches $eco_sigs]
  set ::eco_sig_of $eco_sigs
  set ::eco_inputs_of $eco_inputs
  array unset ::eco_known
  array unset ::eco_safe
  set ::eco_used [dict create]
  set ::eco_nets [dict create]
  set ::eco_drivers [dict create]
  set ::eco_new_cells {}
  set ::eco_cell_index 0
  foreach cell $eco_cells {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    foreach {pin ref} [lindex $cell 2] {
      if {[lindex $ref 0] eq "new" && [[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set ::eco_drivers [lindex $ref 1] $cell
      }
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
  lappend added {*}$::eco_new_cells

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

  # Removed registers leave their chain and go, then the cells that only fed
  # them or the old endpoints. A removed register's output must be left with
  # no load, or the cones missed one of its readers.
  set unstitched {}
  set outputs {}
  set removed {}
  foreach name $eco_removed {
    set inst [dict get $::eco_regs $name]
    lassign [eco_unstitch $inst] si passed
    lappend unstitched $si
    lappend old {*}$passed
    set d [[$inst findITerm D] getNet]
    if {$d ne "NULL"} { lappend old [$d getName] }
    lappend outputs [list $name [[[$inst findITerm QN] getNet] getName]]
    lappend removed [$inst getName]
    eco_destroy $inst
  }
  lappend removed {*}[eco_sweep $old]
  foreach pair $outputs {
    lassign $pair name qn
    set net [$block findNet $qn]
    if {$net eq "NULL"} { continue }
    if {[eco_loads $net] > 0} {
      set pins [lmap it [$net getITerms] {string cat [[$it getInst] getName]/[[$it getMTerm] getName]}]
      error "eco: removed register $name still has loads on $qn: [join $pins {, }]"
    }
    odb::dbNet_destroy $net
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
            reused [dict keys $::eco_used] \
            flops [lmap p $flops {[lindex $p 0] getName}] rewired $rewired unstitched $unstitched]
}

# cells with their masters and places, taps and fill left out
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} { continue }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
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
# had passed. Nets of the new cells and the scan nets spliced over a
# removed register stay free. Returns what was held.
proc eco_hold_unchanged {added nets} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $nets { dict set free $name 1 }
  set new [dict create]
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    dict set new $name 1
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL"} { dict set free [[$it getNet] getName] 1 }
    }
  }
  # The gates that drive a free net may be resized, because the new loads
  # can be more than the old driver was sized for.
  dict for {name -} $free {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set drv [eco_driver $net]
    if {[lindex $drv 0] eq "iterm" && [eco_kind [[lindex $drv 1] getInst]] in {comb buf inv}
        && [$net getSigType] ne "CLOCK"} {
      dict set new [[[lindex $drv 1] getInst] getName] 1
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

# Cells added, removed, resized and moved against the start. The [frozen]
# except list (one TOML string a line) names the removed and moved cells
# and the added flops, the changes that placement and clock_tree count; a
# cell resized in place is no change there, and sign-off fails a name that
# matches no change.
proc eco_changes {before flops file} {
  set after [eco_cells]
  set added {}; set removed {}; set resized {}; set moved {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} { lappend added $name; continue }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} { lappend resized $name }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} { lappend moved $name }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} { lappend removed $name }
  }
  set f [open $file w]
  foreach name [lsort [concat $removed $moved $flops]] { puts $f "  '$name'," }
  close $f
  set f [open [file rootname $file]_cells.txt w]
  foreach name $added { puts $f "added $name [lindex [dict get $after $name] 0]" }
  foreach name $removed { puts $f "removed $name [lindex [dict get $before $name] 0]" }
  foreach name $resized { puts $f "resized $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]" }
  foreach name $moved { puts $f "moved $name [dict get $before $name] [dict get $after $name]" }
  close $f
  return [list added $added removed $removed resized $resized moved $moved]
}
