# Settings of the partition level (pob_part), read by every stage.
set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_part

# Outline (architecture, Floorplan): (final-revision cell area, taken as the
# base's logic x 1.08, + macros) / 0.55, aspect at most 1.25; first cut about
# 146 x 118 um. Logic counts the scan twins that replace the flops.
set ::LVL(util)      0.55
set ::LVL(growth)    1.08
set ::LVL(aspect)    [expr {146.0 / 118.0}]
set ::LVL(aspect_max) 1.25
# Once frozen at RTL freeze, the outline is written here as {W H} in um and
# no longer follows the netlist (block implementation specification, Final
# drop). Empty: computed from the netlist.
set ::LVL(outline) {}
# Grid of the outline: widths on 0.432 um (sites 0.054, M3 0.036, M5 0.048),
# heights on 2.16 um (rows 0.27, M2 0.036, M4 0.048), so that a mirrored copy
# stays on track in the top.
set ::LVL(snap_w) 0.432
set ::LVL(snap_h) 2.16

# SRAMs (architecture, Floorplan; DR-8): two pairs by bit half along the south
# edge, each pair back to back around a shared pin channel. fakeram's pins are
# all on its west edge (M4): the pair's west macro is mirrored (MY) so that
# both pin edges face the channel.
set ::LVL(sram_pairs) {{u_b0_lo u_b1_lo} {u_b0_hi u_b1_hi}}
# The channel is 12 um, not 10: the output register's hold mux (drn_data
# keeps its value when p_vld is low) makes the channel's mux read a third
# 128-bit bus, the register's own output, so about 385 nets cross the worst
# cut where DR-8 counted 275. At 10 um global routing put 447 gcell edges of
# the lo channel over capacity; at 12 um, 2 (first synthesis of the base RTL).
set ::LVL(channel)    12.0   ;# pin channel of a pair, um
set ::LVL(pair_gap)   2.16   ;# between the two pairs (backs, no pins), um
# The SRAM row stands at the west end of the south edge, away from the drain
# edge: the logic column east of it carries the read data to the drain
# register and the drain pins, on the horizontal layers that the macros block.
# (A first cut with the SRAMs at the east end, 10 um from the drain edge,
# overflowed: 272 drain wires ran down a 10 um column to their pins.)
set ::LVL(sram_west)  0.0    ;# from the west edge to the first macro, um
set ::LVL(east_min)   40.0   ;# least logic column east of the SRAMs, um
set ::LVL(halo)       2.0    ;# rows kept off the macros, um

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

# Global placement density: the utilization target leaves room for repair.
set ::LVL(density) 0.62

# Port registers: bands of this depth (um) along the north (cluster) and east
# (drain, grant) edges hold the registers of their ports.
set ::LVL(port_edges) {top right}
set ::LVL(port_band) 8.0
