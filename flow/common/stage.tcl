set ::DIR $::env(POB_DIR)
file mkdir $::DIR/reports $::DIR/logs
set_thread_count $::POB(threads)
source [file dirname [file normalize [info script]]]/../../tools/pnr_hooks.tcl

# technology, cells, SRAM and extra LEFs, the technology with the router's
# short-edge rules (pob_tech_lef)
proc pob_read_lefs {{extra {}}} {
  set lefs [pob_lefs]
  set lefs [lreplace $lefs 0 0 [pob_tech_lef [lindex $lefs 0]]]
  foreach lef [concat $lefs $extra] { read_lef $lef }
}

# Short-edge spacing for the router, from the kit's design rule manual
# (section 3.12: rules S.2, S.3 and S.5 of M1, which hold for M2 and M3).
# The technology LEF's end-of-line rule on M3 takes an edge under
# 25 nm as a line end, 25 nm from any edge and 31 nm from another end; an
# edge of 25 to 36 nm is held to the plain 18 nm. The manual asks 25 nm from
# an edge of 36 nm or less to a longer one (S.2), 27 nm between two edges of
# 24 to 36 nm (S.3) and 31 nm from one of them to an edge under 24 nm (S.5).
# The power grid's M3 via pads are 90 x 34 nm, and the router laid M3 wires
# 21 nm from their 34 nm ends.
#
# pob_tech_lef writes a run-time copy of the technology LEF, in build/tech,
# with a second end-of-line rule on M3 for every edge under 37 nm: 25 nm
# from any edge and 31 nm from another such edge, in the layer's own
# end-of-line window. Between two edges of 24 to 36 nm this asks 31 nm where
# the manual asks 27, the one place where it is stricter. M2 keeps the kit's
# rule, since the same rule there moves every M2 track up by 7 nm at the
# floorplan; the short-edge gap check (flow/common/gaps.drc) measures M1 to
# M3 on every layout. A stage's database carries the technology that the
# floorplan read, so every stage from the floorplan on routes by these
# rules.
proc pob_tech_lef {kit} {
  set f [open $kit]; set text [read $f]; close $f
  foreach {layer within} {M3 0.0125} {
    set start [string first "\nLAYER $layer\n" $text]
    set end [string first "\nEND $layer\n" $text $start]
    if {$start < 0 || $end < 0} { error "pob_tech_lef: no layer $layer in $kit" }
    set block [string range $text $start $end]
    set old "ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ; \" ;"
    set at [string first $old $block]
    if {[string first " ENDOFLINE 0.025 WITHIN $within $old" $block] < 0
        || [string first $old $block [expr {$at + 1}]] >= 0} {
      error "pob_tech_lef: $layer's end-of-line rule in $kit is not the one these rules extend"
    }
    set rule "ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ;\n SPACING 0.025 ENDOFLINE 0.037 WITHIN $within ENDTOEND 0.031 ; \" ;"
    set block [string replace $block $at [expr {$at + [string length $old] - 1}] $rule]
    set text [string replace $text $start $end $block]
  }
  set dir [file normalize build/tech]
  file mkdir $dir
  set out $dir/[file rootname [file tail $kit]]_short_edge.lef
  if {[file exists $out]} {
    set f [open $out]; set have [read $f]; close $f
    if {$have eq $text} { return $out }
  }
  # written aside and renamed, since stages run side by side
  set tmp $out.[pid]
  set f [open $tmp w]; puts -nonewline $f $text; close $f
  file rename -force $tmp $out
  return $out
}

# corners ss (SS 0.63 V 100 C) and ff (FF 0.77 V 0 C), extra Liberty by name
proc pob_read_corners {{extra {}}} {
  define_corners ss ff
  foreach lib [pob_libs SS] { read_liberty -corner ss $lib }
  foreach lib [pob_libs FF] { read_liberty -corner ff $lib }
  foreach {corner lib} $extra { read_liberty -corner $corner $lib }
}

# one corner, for the timing views
proc pob_read_corner {corner {extra {}}} {
  foreach lib [concat [pob_libs $corner] $extra] { read_liberty $lib }
}

# kit wire values and routing layers
proc pob_wires {sig_layers clk_layers} {
  source $::POB(plat)/setRC.tcl
  set_routing_layers -signal $sig_layers -clock $clk_layers
}

proc pob_constraints {} {
  read_sdc $::env(POB_SDC)
  set_dont_use [pob_dont_use]
}

# Stages from the clock tree on leave scan_en free (POB_SCAN_EN_FREE), so
# that hold repair sees the shift paths (QN to SI) and the registers behind
# the clock gates (closing notes: scan, and asap7). The scan_en port's own
# paths are cut in the flow only. Sign-off holds scan_en constant in both
# modes and never times them, and at the functional period they would ask
# for padding on every SE pin. Once the tree stands (built = 1) the port
# delays count from each corner's mean clock arrival, as sign-off takes them.
proc pob_flow_constraints {{built 0}} {
  set ::clock_tree_built $built
  set ::POB_SCAN_EN_FREE 1
  set ::POB_CORNER_REFS $built
  read_sdc $::env(POB_SDC)
  set ::POB_CORNER_REFS 0
  set_false_path -from [get_ports scan_en]
  if {$built} { set_propagated_clock [all_clocks] }
  set_dont_use [pob_dont_use]
}

# stage database, the next stage's start
proc pob_save {stage {def 0}} {
  write_db $::DIR/$stage.odb
  if {$def} { write_def $::DIR/$stage.def }
}

# summary key/value lines
proc pob_summary {file pairs} {
  set o [open $file w]
  foreach {k v} $pairs { puts $o "$k $v" }
  close $o
}

# frame for the congestion map, in segment units
proc pob_congestion_frame {file sig_layers adjust} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set o [open $file w]
  puts $o "dbu [$block getDbUnitsPerMicron]"
  set die [$block getDieArea]
  puts $o "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $o "adjust $adjust"
  lassign [split $sig_layers -] lo hi
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set name [$layer getName]
    if {$name eq $lo} { set on 1 }
    set d [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    puts $o "layer $name $d [expr {[$layer getPitch] / double([$block getDbUnitsPerMicron])}] $on"
    if {$name eq $hi} { set on 0 }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bb [$inst getBBox]
      puts $o "macro [$inst getName] [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]"
    }
  }
  close $o
}

# Port delay reference with ss and ff in one session, as sign-off takes it one
# corner a session (at_mean_arrival). The pin is the slow corner's register
# nearest its mean, and dmin is the fast corner's register's arrival less
# that pin's, which the least delays take. With one corner, or before the
# tree, the helper's own reference and 0 are returned.
proc pob_port_refs {clock} {
  # clock arrivals from the router, corner -> {pin time}
  set sinks [pnr_clock_sinks $clock]
  if {[dict size $sinks] != 2} { return [list [at_mean_arrival $clock] 0] }
  set means {}
  dict for {corner pins} $sinks { dict set means $corner [pnr_clock_mean $pins] }
  lassign [lsort -real -stride 2 -index 1 $means] fast fmean slow smean
  set best {}
  foreach {corner mean} [list $slow $smean $fast $fmean] {
    set ranked {}
    dict for {pin time} [dict get $sinks $corner] {
      lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "pob_port_refs: no register of $clock at $corner" }
    dict set best $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  set ps [dict get $best $slow]
  set pf [dict get $best $fast]
  set fpins [dict get $sinks $fast]
  set dmin [expr {[dict get $fpins $pf] - [dict get $fpins $ps]}]
  # arrivals under 1e-6 are in seconds
  if {abs($fmean) < 1e-6} { set dmin [sta::time_sta_ui $dmin] }
  set ::pob_port_refs_log($clock) [list slow $slow [get_full_name $ps] fast $fast [get_full_name $pf] dmin $dmin means $means]
  return [list [list -clock $clock -reference_pin $ps] $dmin]
}
