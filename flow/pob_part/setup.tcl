set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_part

# outline (project specification, section Floorplan)
# The outline is sized for the final revision, whose logic is taken as the
# base's times 1.08 with the scan twins counted.
set ::LVL(util)      0.55
set ::LVL(growth)    1.08
set ::LVL(aspect)    [expr {146.0 / 118.0}]
set ::LVL(aspect_max) 1.25
# The outline is frozen (block implementation specification, Final drop).
# Left empty, it would follow the netlist.
set ::LVL(outline) {141.696 114.48}
# Widths snap to 0.432 um and heights to 2.16 um, so that a mirrored copy
# stays on the tracks of the top.
set ::LVL(snap_w) 0.432
set ::LVL(snap_h) 2.16

# sram pairs (project specification, section Floorplan; DR-8)
# Every fakeram pin is on the west edge (M4), so the west macro of each pair
# is mirrored (MY) and both pin edges face the shared channel.
set ::LVL(sram_pairs) {{u_b0_lo u_b1_lo} {u_b0_hi u_b1_hi}}
# A 10 um channel is enough because the drain register loads through its
# clock gate with no hold mux, and the channel's mux reads only its own pair
# (about 275 nets across the worst cut). The DR-8 check of the global route
# judges the width.
set ::LVL(channel)    10.0   ;# pin channel of a pair, um
set ::LVL(pair_gap)   2.16   ;# between the two pairs (backs, no pins), um
# The SRAM row is placed at the west end of the south edge, away from the
# drain edge. The logic column east of it carries the read data to the drain
# register and pins on the horizontal layers that the macros block. With the
# row at the east end, 272 drain wires overflowed a 10 um column.
set ::LVL(sram_west)  0.0    ;# from the west edge to the first macro, um
set ::LVL(east_min)   40.0   ;# least logic column east of the SRAMs, um
set ::LVL(halo)       2.0    ;# rows kept off the macros, um
# Soft band above the SRAM row {depth um, overhang east um, density %}, or
# empty for none. At 40% the global route overflowed the east channel's mouth
# (x 70 to 72 um, y 84 to 86 um) by one or two tracks, and at 30% by one.
set ::LVL(mouth)      {12.0 10.0 20}

# pins by edge
# The partition is drawn as u_part0..3 with the drain edge east, facing the
# centre. The MY copies u_part4..7 have that edge on the west.
set ::LVL(pins_north) {gc_vld gc_data* gc_sb* gc_crd*}
set ::LVL(pins_east)  {drn_* gnt_* ann_* cfg_* sts_*}
set ::LVL(pins_south) {scan_* clk rst_n}

# routing and pin layers
set ::LVL(sig_layers) M2-M5
set ::LVL(clk_layers) M4-M5
set ::LVL(pin_h) M4
set ::LVL(pin_v) M5
# north pin shapes, um
set ::LVL(pin_depth)      0.3
set ::LVL(pin_width_m5)   0.024
set ::LVL(pin_strap_keep) 0.15
set ::LVL(pin_north_min)  0.4

# global placement density
set ::LVL(density) 0.62

# port register bands, um
set ::LVL(port_edges) {top right}
set ::LVL(port_band) 8.0

# clock tree
# Buffers and gates are SLVT throughout, because the tree took 289 to 307 ps
# at SS with RVT (LVT 258, SLVT 224) against 200 ps inside a partition
# (project specification, Clocks). The slew limit is in ps at SS.
# The skew bound sits above the 32 ps that the tree builder holds back for
# legalizing and routing. Below that reserve it splits the leaves
# into more clusters and builds a later tree, with no less spread.
set ::LVL(cts_bufs) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::LVL(cts_root) BUFx24_ASAP7_75t_SL
set ::LVL(cts_max_skew) 40
set ::LVL(cts_max_slew) 60
# The leaves aim at four fifths of the slew limit. Left to the libraries'
# aim of 37.5 ps they drive fewer gates each, and the final revision's tree
# takes one more level for 30% of its registers.
set ::LVL(cts_slew_aim) 48
set ::LVL(cts_ndr) root_only
# A gate copy drives at most cts_gate_copy registers, spanning at most
# cts_gate_span um (half the perimeter of their box). A gate with
# cts_gate_fanout or more registers becomes ICGx4 and drives them with no
# buffer behind it. The tree builder puts a BUFx24 behind a gate whose
# registers span 46 um or more, one stage (about 25 ps at SS) that no other
# gate has.
set ::LVL(cts_gate_copy) 24
set ::LVL(cts_gate_span) 45
set ::LVL(cts_gate_vt) SL
set ::LVL(cts_gate_strong) ICGx4
set ::LVL(cts_gate_fanout) 6
# Every SRAM clock pin has its own buffer, and the buffers that pick the same
# ungated tree net of this level (the one whose driver is nearest the pin; 0
# drives the gates and ungated registers, 1 is one buffer earlier) share a
# driver of their own in the place of that net's driver. Level 2 clocks the
# SRAMs before the registers' mean at SS.
set ::LVL(sram_clk_level) 2
set ::LVL(sram_clk_buf) BUFx8_ASAP7_75t_SL
set ::LVL(sram_clk_driver) BUFx8_ASAP7_75t_SL
# Hold margin in ps. The flow read 7.9 ps where sign-off read 8.8 on the first
# routed run, so a small margin is enough, and more pads the port paths that
# need setup at SS.
set ::LVL(hold_margin) 4
# ECO margins in ps, on sign-off's parasitics. The flow read the worst port
# path 3.6 ps better than sign-off on the first routed run, and 8.3 ps better
# with the spread north pins (gc_data inputs).
set ::LVL(eco_margin) 2
set ::LVL(eco_setup_margin) 12
set ::LVL(eco_setup_target) 16
set ::LVL(eco_hold_margin) 2
