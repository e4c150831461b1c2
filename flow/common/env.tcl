# Kit paths, libraries and cell rules shared by every stage of both levels.
# Plain Tcl: synthesis, the router and openroad all source it.
# The kit stays where it lies ($FLOW_HOME, $PDK_ROOT); nothing is copied.

set ::POB(plat) $::env(FLOW_HOME)/platforms/asap7
set ::POB(libdir) $::POB(plat)/lib/NLDM
set ::POB(lefdir) $::POB(plat)/lef

# Threads are pinned so that runs repeat (8 for synthesis and the router).
set ::POB(threads) 8
if {[info exists ::env(POB_THREADS)]} { set ::POB(threads) $::env(POB_THREADS) }

# Vt order: RVT first, so that flops and clock buffers take RVT (project
# specification, section Budgets); LVT and SLVT follow for repair.
set ::POB(vts) {R L SL}

# Liberty of one corner (SS or FF), every Vt, the SRAM's view last: the first
# file sets the time unit (ps), and the fakeram view is in ns.
proc pob_libs {corner} {
  set d $::POB(libdir)
  set libs {}
  foreach vt $::POB(vts) {
    set v [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
    lappend libs $d/asap7sc7p5t_SEQ_${v}_${corner}_nldm_220123.lib
    lappend libs $d/asap7sc7p5t_INVBUF_${v}_${corner}_nldm_220122.lib.gz
    lappend libs $d/asap7sc7p5t_SIMPLE_${v}_${corner}_nldm_211120.lib.gz
    lappend libs $d/asap7sc7p5t_AO_${v}_${corner}_nldm_211120.lib.gz
    lappend libs $d/asap7sc7p5t_OA_${v}_${corner}_nldm_211120.lib.gz
  }
  # fakeram_256x128 has one view only; it stands at both corners.
  lappend libs $d/fakeram_256x128.lib
  return $libs
}

proc pob_lefs {} {
  set d $::POB(lefdir)
  set lefs [list $d/asap7_tech_1x_201209.lef]
  foreach vt $::POB(vts) { lappend lefs $d/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  lappend lefs $d/fakeram_256x128.lef
  return $lefs
}

# Cells barred in synthesis and repair.
# - *x1p* and *xp*: the platform's list (pin access).
# - SDF*: scan flops come in by the swap after the floorplan, not by synthesis.
# - ICG*: no inferred gates; the RTL instantiates its own through pob_cg.
# - DFFHQx4, DFFLQx4, DFFASRHQNx1: no scan twin in the kit (closing notes, asap7).
proc pob_dont_use {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
}

# Scan twin of each flop that synthesis may use: name pattern -> twin stem.
# ASAP7's SDFH/SDFL have QN only, as DFFHQN/DFFLQN; the chains invert.
set ::POB(scan_twin) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                      DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Cells of the rows.
proc pob_tap_cell {} { return TAPCELL_ASAP7_75t_R }
set ::POB(site) asap7sc7p5t
set ::POB(row_h) 0.270
set ::POB(site_w) 0.054

# Macro master and its size (fakeram_256x128.lef).
set ::POB(sram) fakeram_256x128
set ::POB(sram_w) 16.720
set ::POB(sram_h) 84.000

# Reads a setting from the environment, else the default.
proc pob_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Filler cells for the rows after routing, of every Vt (a gap beside an SLVT
# cell takes an SLVT filler, DPL-0050); no decap (signoff: decap added after
# routing can break spacing to wires).
set ::POB(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
