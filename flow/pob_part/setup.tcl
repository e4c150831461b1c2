# Settings of the partition level (pob_part), read by every stage.
set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_part

# Outline (project specification, section Floorplan): (final-revision cell area, taken as the
# base's logic x 1.08, + macros) / 0.55, aspect at most 1.25; first cut about
# 146 x 118 um. Logic counts the scan twins that replace the flops.
set ::LVL(util)      0.55
set ::LVL(growth)    1.08
set ::LVL(aspect)    [expr {146.0 / 118.0}]
set ::LVL(aspect_max) 1.25
# The outline is frozen (block implementation specification, Final drop):
# {W H} in um. Empty, it would follow the netlist.
set ::LVL(outline) {141.696 114.48}
# Grid of the outline: widths on 0.432 um (sites 0.054, M3 0.036, M5 0.048),
# heights on 2.16 um (rows 0.27, M2 0.036, M4 0.048), so that a mirrored copy
# stays on track in the top.
set ::LVL(snap_w) 0.432
set ::LVL(snap_h) 2.16

# SRAMs (project specification, section Floorplan; DR-8): two pairs by bit half along the south
# edge, each pair back to back around a shared pin channel. fakeram's pins are
# all on its west edge (M4): the pair's west macro is mirrored (MY) so that
# both pin edges face the channel.
set ::LVL(sram_pairs) {{u_b0_lo u_b1_lo} {u_b0_hi u_b1_hi}}
# The channel is 10 um wide (project specification, section Floorplan; DR-8). The drain's output register
# loads through its clock gate, with no hold mux, so the channel's mux reads
# the two macros of its pair only: about 275 nets cross the worst cut. (An
# earlier RTL held the register by a mux in the channel, a third 128-bit bus,
# and needed 12 um.) The DR-8 check of the global route judges the width.
set ::LVL(channel)    10.0   ;# pin channel of a pair, um
set ::LVL(pair_gap)   2.16   ;# between the two pairs (backs, no pins), um
# The SRAM row stands at the west end of the south edge, away from the drain
# edge: the logic column east of it carries the read data to the drain
# register and the drain pins, on the horizontal layers that the macros block.
# (A first cut with the SRAMs at the east end, 10 um from the drain edge,
# overflowed: 272 drain wires ran down a 10 um column to their pins.)
set ::LVL(sram_west)  0.0    ;# from the west edge to the first macro, um
set ::LVL(east_min)   40.0   ;# least logic column east of the SRAMs, um
set ::LVL(halo)       2.0    ;# rows kept off the macros, um
# Band above the SRAM row, kept thin during global placement: {depth um,
# overhang to the east um, most placement density %}; empty: none. At 40%
# the run with the north pins spread overflowed by one or two tracks on
# three gcell edges at the east channel's mouth (x 70 to 72 um, y 84 to
# 86 um; DR-8 check of the global route); at 30%, on one of them, by one.
set ::LVL(mouth)      {12.0 10.0 20}

# Pins by edge. The partition is drawn as u_part0..3 (drain edge east, facing
# the centre); u_part4..7 are MY copies, whose same edge faces west.
set ::LVL(pins_north) {gc_vld gc_data* gc_sb* gc_crd*}
set ::LVL(pins_east)  {drn_* gnt_* ann_* cfg_* sts_*}
set ::LVL(pins_south) {scan_* clk rst_n}

# Layers: signals M2 to M5 (M1 holds the rails); pins on M4 (east and west
# edges) and M5 (north and south); supply pins on the M5 straps.
set ::LVL(sig_layers) M2-M5
set ::LVL(clk_layers) M4-M5
set ::LVL(pin_h) M4
set ::LVL(pin_v) M5
# M5 pin shapes 0.3 um deep; north pins on the M5 tracks, at least
# 0.4 um apart, and 0.15 um clear of the M5 straps.
set ::LVL(pin_depth)      0.3
set ::LVL(pin_width_m5)   0.024
set ::LVL(pin_strap_keep) 0.15
set ::LVL(pin_north_min)  0.4

# Global placement density: the utilization target leaves room for repair.
set ::LVL(density) 0.62

# Port registers: bands of this depth (um) along the north (cluster) and east
# (drain, grant) edges hold the registers of their ports.
set ::LVL(port_edges) {top right}
set ::LVL(port_band) 8.0

# Clock tree. SLVT buffers and gates throughout: with RVT the tree took 289 to
# 307 ps at SS, LVT 258 and SLVT 224, against 200 ps inside a partition
# (project specification, Clocks). The skew bound keeps the builder from
# spending skew on data paths, and the port registers within 30 ps of the
# mean (DR-7). Slew at the register clock pins is in ps at SS; the builder
# aims at 4/5 of it, and the sign-off bar is 60 ps at the typical corner.
set ::LVL(cts_bufs) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::LVL(cts_root) BUFx24_ASAP7_75t_SL
set ::LVL(cts_max_skew) 10
set ::LVL(cts_max_slew) 60
set ::LVL(cts_ndr) root_only
# Clock gates: copies of a gate each drive at most cts_gate_copy registers,
# and a gate that drives cts_gate_fanout or more is ICGx4, which drives its
# registers with no buffer behind it.
set ::LVL(cts_gate_copy) 24
set ::LVL(cts_gate_vt) SL
set ::LVL(cts_gate_strong) ICGx4
set ::LVL(cts_gate_fanout) 6
# The SRAM clock pins hang on the register tree, each through a buffer of
# its own (sram_clk_buf), from the ungated tree net of this level nearest the
# pin: 0 the nets that drive clock gates and ungated registers, 1 a buffer
# earlier. Level 2 clocks the SRAMs near the registers' mean at SS.
set ::LVL(sram_clk_level) 2
set ::LVL(sram_clk_buf) BUFx8_ASAP7_75t_SL
# Hold slack kept in hand (ps): sign-off extracts the routed wires; the flow
# read 7.9 ps where sign-off read 8.8 (first routed run), so a little serves,
# and more pads the port paths that setup at SS needs.
set ::LVL(hold_margin) 4
# ECO stage (ps), on sign-off's parasitics: hold slack kept in hand where it
# takes padding off, the setup margin of its repair, and the setup slack
# below which it takes padding off. The flow read the first routed run's
# worst port path 3.6 ps better than sign-off did, and the run with the
# spread north pins 8.3 ps better (+6.0 against -2.3 ps, gc_data input
# paths).
set ::LVL(eco_margin) 2
set ::LVL(eco_setup_margin) 12
set ::LVL(eco_setup_target) 16
set ::LVL(eco_hold_margin) 2
