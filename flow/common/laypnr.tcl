# laypnr helpers shared by the stages of both levels: reading the kit,
# corners, saving a stage. Inputs from make:
#   POB_DIR   the level's build folder (build/<level>/base)
#   POB_SDC   functional constraints
#   POB_PART  the partition's build folder (top level only: its views)

set ::DIR $::env(POB_DIR)
file mkdir $::DIR/reports $::DIR/logs
set_thread_count $::POB(threads)

# Technology, cells of every Vt, the SRAM, and extra LEFs (partition abstract).
proc pob_read_lefs {{extra {}}} {
  foreach lef [concat [pob_lefs] $extra] { read_lef $lef }
}

# Two corners: ss (setup, SS 0.63 V 100 C) and ff (hold, FF 0.77 V 0 C).
# Extra Liberty (the partition's views) go into the corner of their name.
proc pob_read_corners {{extra {}}} {
  define_corners ss ff
  foreach lib [pob_libs SS] { read_liberty -corner ss $lib }
  foreach lib [pob_libs FF] { read_liberty -corner ff $lib }
  foreach {corner lib} $extra { read_liberty -corner $corner $lib }
}

# One corner only (timing views are written one corner a session).
proc pob_read_corner {corner {extra {}}} {
  foreach lib [concat [pob_libs $corner] $extra] { read_liberty $lib }
}

# Wire values of the kit, and the routing layers of the level.
proc pob_wires {sig_layers clk_layers} {
  source $::POB(plat)/setRC.tcl
  set_routing_layers -signal $sig_layers -clock $clk_layers
}

proc pob_constraints {} {
  read_sdc $::env(POB_SDC)
  set_dont_use [pob_dont_use]
}

# Constraints for the stages from the clock tree on. scan_en is left free
# (the SDC's POB_SCAN_EN_FREE), so that hold repair sees the shift paths
# (QN to SI) and the registers behind the clock gates, whose SE the case
# analysis would hold (closing notes: scan, and asap7). The scan_en port's own
# paths are cut in the flow only: sign-off holds scan_en constant in both
# modes (0 in func, 1 in shift), so they are never timed there, and at the
# functional period they would ask for setup and hold padding on every SE pin.
# Once the tree stands (built = 1) the SDC's port delays count from the mean
# clock arrival at the registers (signoff's helper).
proc pob_flow_constraints {{built 0}} {
  set ::clock_tree_built $built
  set ::POB_SCAN_EN_FREE 1
  read_sdc $::env(POB_SDC)
  set_false_path -from [get_ports scan_en]
  if {$built} { set_propagated_clock [all_clocks] }
  set_dont_use [pob_dont_use]
}

# A stage ends by saving its database (the next stage restarts from it).
proc pob_save {stage {def 0}} {
  write_db $::DIR/$stage.odb
  if {$def} { write_def $::DIR/$stage.def }
}

# Key/value lines into a stage's summary.
proc pob_summary {file pairs} {
  set o [open $file w]
  foreach {k v} $pairs { puts $o "$k $v" }
  close $o
}

# Die, macros and routing layers, for the congestion map (flow/common/
# congestion_map.tcl): what the router had, in the units of the segments.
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
