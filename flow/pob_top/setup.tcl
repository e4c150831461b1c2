# Settings of the top level (pob_top), read by every stage.
set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_top

# Strip (project specification, section Floorplan): partitions in one row along the north
# edge, 4 um below it; channels 8 um (10 um at most); west end 20 um; east
# end 6 um. South band 23.76 um, not the first cut's 16 um: with 16 (17.28 on
# the grid) the first global route overflowed on 6,366 gcell edges, nearly
# all across the band at the merge (x 400 to 800 um), where the drain
# buses, their repeaters and the merge share 17 um of horizontal tracks
# (map: doc/img/pob_top_congestion_band16.png); with 21.6 um, on 85 edges,
# all across the band at x 600 to 700 um (runs of the route stage). With
# 23.76 um and the port buffers, one column of gcells at x 653 um, where
# the drain buses of u_part5 to u_part7 and the merge share the band's
# horizontal tracks, overflowed the full capacity on 3 edges in one run of
# the route stage and not in another; 25.92 um gives the band 45 more M4
# tracks. The die is then 144.72 um tall, aspect 8.4. The die follows the partition's outline, read
# from its abstract. Positions snap to the partition's grid (0.432 um across,
# 2.16 um up) so that every copy, mirrored or not, stays on track.
set ::LVL(north_gap) 4.0
set ::LVL(channel)   8.0
# The centre channel, between u_part3 and u_part4, carries both partitions'
# drain buses down to the merge (2 x 272 wires): with M7 straps every 5.4 um
# (floorplan.tcl), at 8.208 um its global route overflowed the full capacity
# on 2 edges (route stage). 9.936 um, within the 10 um of the requirements.
set ::LVL(centre_channel) 9.936
set ::LVL(south)     25.92
set ::LVL(west_end)  20.0
set ::LVL(east_end)  6.0
set ::LVL(snap_w)    0.432
set ::LVL(snap_h)    2.16
set ::LVL(parts)     {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
# u_part4 to u_part7 are mirrored copies (MY), so that each drain edge faces
# the centre (project specification, section Levels and names).
set ::LVL(mirrored)  {u_part4 u_part5 u_part6 u_part7}
set ::LVL(halo)      1.0

# Pins by edge (project specification, section Floorplan). Widths of the centre regions, um.
set ::LVL(asg_pins)  {asg_*}
set ::LVL(ras_pins)  {ras_*}
set ::LVL(reg_pins)  {reg_*}
set ::LVL(root_pins) {clk rst_n scan_en}
set ::LVL(centre_north) 60.0
set ::LVL(centre_south) 300.0

# Layers: signals M2 to M7; pins on M4/M6 (west edge) and M5/M7 (north and
# south); grid on M6 and M7 joined to the partitions' M5 straps, supply pins
# on M7.
set ::LVL(sig_layers) M2-M7
set ::LVL(clk_layers) M4-M7
set ::LVL(pin_h) {M4 M6}
set ::LVL(pin_v) {M5 M7}

# Partitions' layers, blocked over them but for a band along each edge with
# pins (um); pitch and offset of the M6 straps over them (um, from the
# partition's south edge).
set ::LVL(part_layers) {M1 M2 M3 M4 M5}
set ::LVL(pin_band) 1.0
set ::LVL(part_m6_pitch) 2.7
set ::LVL(part_m6_offset) 1.593

set ::LVL(density) 0.55
# Global routing: the share of each layer's tracks kept back for detailed
# routing. The platform keeps a quarter on every layer; the band's crossing
# needs more: M2 and M3 (pin access) keep 15%, M4 to M7 a tenth. Runs of the
# route stage: on the 16 um band 6,366 edges over with a quarter, 1,364 with
# a tenth above M3; on 23.76 um, 60 with that, 21 with M2 and M3 at 15%.
# The last 15 to 22, each one track over and all with free tracks, stood in
# one column of gcells at x 653 um, in the merge, whatever the adjustment
# (10% to 25% on M2 and M3, 0 to 10% above), cell padding or routability-
# driven placement (runs of the route stage): the route stage passes edges
# with free tracks left to the detailed router.
set ::LVL(grt_adjust) {M2-M3 0.15 M4-M7 0.10}
# The final revision's first global route put three edges of that column
# three tracks over their full capacity. The stage lets the detailed router
# try such a column, whose violations then stop the stage; more than that
# number of tracks over on an edge stops it at once.
set ::LVL(grt_full_slack) 3
# Clock tree (project specification, section Clocking): RVT buffers; the builder
# balances the top's registers to the partitions' flops, whose latency the
# partition's view gives as its clock tree path. Skew bound (ps) so that the
# port registers stay within 30 ps of the mean (DR-7); slew limit at the
# register clock pins (ps, at ss; the sign-off bar is 60 ps at typical).
set ::LVL(cts_bufs) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set ::LVL(cts_root) BUFx16f_ASAP7_75t_R
set ::LVL(cts_max_skew) 30
set ::LVL(cts_max_slew) 60
# The spine runs along the strip on the upper layers: the builder estimates
# clock wires with their values (M6 across, M7 up).
set ::LVL(cts_wire_layers) {M6 M7}
# Hold slack kept in hand (ps): sign-off extracts the routed wires.
set ::LVL(hold_margin) 5
# Synchronisers, first and second stage (specification, 9.1 and 11): in a
# scan chain the first stands right before the second (restitch.tcl).
set ::LVL(sync_pairs) {{rs_c?0?* rs_c?1?*} {rs_r?0?* rs_r?1?*}
  {u_regs.req_s1* u_regs.req_s2*} {u_regs.ack_s1* u_regs.ack_s2*}}
# Spine (spine.tcl): height in the south band (um), its cell, the longest
# run between two of its cells (um), its layers and the trunk rule. Clusters
# of the top's registers and the cell of their delay stages. The derivation
# is in the flow document, section Top clock.
set ::LVL(spine_y) 9.0
set ::LVL(spine_buf) BUFx16f_ASAP7_75t_R
set ::LVL(spine_step) 270.0
set ::LVL(spine_layers) M6-M7
set ::LVL(trunk_ndr) clk_trunk
set ::LVL(trunk_spacing) {M6:M7 *2}
set ::LVL(clusters) 20
set ::LVL(dly_buf) BUFx4_ASAP7_75t_R
