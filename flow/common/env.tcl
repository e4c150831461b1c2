# Synthesis, the router and OpenROAD all source this file, so it stays plain Tcl.

set ::POB(plat) $::env(FLOW_HOME)/platforms/asap7
set ::POB(libdir) $::POB(plat)/lib/NLDM
set ::POB(lefdir) $::POB(plat)/lef

# threads pinned so that runs repeat
set ::POB(threads) 8
if {[info exists ::env(POB_THREADS)]} { set ::POB(threads) $::env(POB_THREADS) }

# vt order, RVT first for flops and clock buffers (project specification,
# section Budgets)
set ::POB(vts) {R L SL}

# liberty of one corner
# The SRAM's view goes last, because the first file sets the time unit (ps)
# and the fakeram view is in ns.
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
  # fakeram_256x128 has one view, which stands at both corners.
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

# cells barred in synthesis and repair
# The *x1p* and *xp* cells are the platform's list (pin access). Scan flops
# come in by the swap after the floorplan, and the RTL instantiates its own
# clock gates (pob_cg). DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin in
# the kit (closing notes, asap7).
proc pob_dont_use {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
}

# scan twin stem of each flop that synthesis may use
# SDFH and SDFL have QN only, like DFFHQN and DFFLQN, so the chains invert.
set ::POB(scan_twin) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                      DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# rows
proc pob_tap_cell {} { return TAPCELL_ASAP7_75t_R }
set ::POB(site) asap7sc7p5t
set ::POB(row_h) 0.270
set ::POB(site_w) 0.054

# macro master and size (fakeram_256x128.lef)
set ::POB(sram) fakeram_256x128
set ::POB(sram_w) 16.720
set ::POB(sram_h) 84.000

# setting from the environment, else the default
proc pob_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Fillers come in every Vt, because a gap beside an SLVT cell takes an SLVT
# filler (DPL-0050). No decap goes in, since decap added after routing can
# break spacing to wires (signoff).
set ::POB(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
