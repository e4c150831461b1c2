set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_top

# strip (project specification, section Floorplan)
# The die follows the partition's abstract. Positions snap to its grid
# (0.432 um across, 2.16 um up), so that every copy, mirrored or not, stays
# on track.
set ::LVL(north_gap) 4.0
set ::LVL(channel)   8.0
# The centre channel carries the drain buses of u_part3 and u_part4 down to
# the merge (2 x 272 wires). At 8.208 um its global route overflowed the full
# capacity on 2 edges, so it is 9.936 um, within the 10 um limit.
set ::LVL(centre_channel) 9.936
# The south band is 25.92 um deep because the drain buses, their repeaters
# and the merge share its horizontal tracks. The global route overflowed on
# 6,366 gcell edges with 16 um (doc/img/pob_top_congestion_band16.png), on 85
# with 21.6 um, and with 23.76 um on 3 edges of one gcell column at x 653 um
# in one run of two. 25.92 um adds 45 M4 tracks, for a die 144.72 um tall.
set ::LVL(south)     25.92
set ::LVL(west_end)  20.0
set ::LVL(east_end)  6.0
set ::LVL(snap_w)    0.432
set ::LVL(snap_h)    2.16
set ::LVL(parts)     {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
# u_part4 to u_part7 are mirrored (MY), so that every drain edge faces the
# centre (project specification, section Levels and names).
set ::LVL(mirrored)  {u_part4 u_part5 u_part6 u_part7}
set ::LVL(halo)      1.0

# pins by edge, centre regions in um (project specification, section Floorplan)
set ::LVL(asg_pins)  {asg_*}
set ::LVL(ras_pins)  {ras_*}
set ::LVL(reg_pins)  {reg_*}
set ::LVL(root_pins) {clk rst_n scan_en}
set ::LVL(centre_north) 60.0
set ::LVL(centre_south) 300.0

# routing, pin and supply layers
set ::LVL(sig_layers) M2-M7
set ::LVL(clk_layers) M4-M7
set ::LVL(pin_h) {M4 M6}
set ::LVL(pin_v) {M5 M7}

# layers blocked over the partitions, open pin band and M6 straps, um
set ::LVL(part_layers) {M1 M2 M3 M4 M5}
set ::LVL(pin_band) 1.0
set ::LVL(part_m6_pitch) 2.7
set ::LVL(part_m6_offset) 1.593

set ::LVL(density) 0.55
# The platform keeps a quarter of every layer for detailed routing, but the
# band's crossing needs more tracks, so M2 and M3 keep 15% and M4 to M7 a
# tenth. On the 23.76 um band that took the overflow from 60 edges to 21.
# The last 15 to 22 edges, each one track over with free tracks, stood in one
# gcell column at x 653 um in the merge whatever the adjustment, cell padding
# or routability-driven placement. The route stage therefore passes edges
# with free tracks on to the detailed router.
set ::LVL(grt_adjust) {M2-M3 0.15 M4-M7 0.10}
# The final revision's first global route put three edges of that column
# three tracks over their full capacity. The detailed router may try such a
# column, and its violations then stop the stage. An edge further over stops
# it at once.
set ::LVL(grt_full_slack) 3
# clock tree (project specification, section Clocking)
# The builder balances the top's registers to the partitions' flops, whose
# latency the partition's view gives as its clock tree path. The skew bound
# keeps the port registers within 30 ps of the mean (DR-7). Slew is in ps at
# SS.
# Buffers, gates and delay stages are SLVT, as in the partitions' trees. An
# RVT stage is 1.94 times slower at SS than at FF and an SLVT one 1.57 times,
# so RVT clusters balanced to the partitions' flops at SS came 30 to 50 ps
# early at FF.
set ::LVL(cts_vt) SL
set ::LVL(cts_bufs) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::LVL(cts_root) BUFx16f_ASAP7_75t_SL
set ::LVL(cts_max_skew) 30
set ::LVL(cts_max_slew) 60
# spine wires estimated as M6 across and M7 up
set ::LVL(cts_wire_layers) {M6 M7}
# hold margin, ps
set ::LVL(hold_margin) 5
# synchroniser wrappers (sync.tcl)
# The reset synchronisers of both domains and the register port's request and
# acknowledge. A count other than this stops the clock stage and the scan
# trace, because a wrapper that is not found would lose the rule that its
# first stage stands right before its second in a chain.
set ::LVL(sync_wrappers) 4
source $here_setup/sync.tcl
# spine and register clusters (flow document, section Top clock)
set ::LVL(spine_y) 9.0
set ::LVL(spine_buf) BUFx16f_ASAP7_75t_SL
# A repeater halves the root's 259 um runs. Unrepeated, each run took 76 ps
# of wire at SS and slowed the first level's buffer to 40 ps. The 150 um and
# shorter runs take none.
set ::LVL(spine_step) 200.0
# a cluster feed's trunk, um between repeaters: the feed 270 um from the
# cluster trunk's driver, on one net with 18 other feeds, read 320.4 ps of
# slew at SS (sign-off's limit 320); the base's direct feeds stand within
# 182 um and its one far feed (320 um) has a repeater at either step
set ::LVL(feed_step) 200.0
set ::LVL(spine_layers) M6-M7
set ::LVL(trunk_ndr) clk_trunk
set ::LVL(trunk_spacing) {M6:M7 *2}
set ::LVL(clusters) 20
set ::LVL(dly_buf) BUFx4_ASAP7_75t_SL
# The ECO's balance holds every register under this at SS, 10 ps inside the
# 450 ps budget of the project specification (section Clocking), for what
# the plan's stage delays miss.
set ::LVL(reg_arrival_max) 440.0
