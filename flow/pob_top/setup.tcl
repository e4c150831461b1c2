# Settings of the top level (pob_top), read by every stage.
set here_setup [file dirname [file normalize [info script]]]
source $here_setup/../common/env.tcl
set ::LVL(name) pob_top

# Strip (architecture, Floorplan): partitions in one row along the north
# edge, 4 um below it; channels 8 um (10 um at most); south band 16 um; west
# end 20 um; east end 6 um. The die follows the partition's outline, read
# from its abstract. Positions snap to the partition's grid (0.432 um across,
# 2.16 um up) so that every copy, mirrored or not, stays on track.
set ::LVL(north_gap) 4.0
set ::LVL(channel)   8.0
set ::LVL(south)     16.0
set ::LVL(west_end)  20.0
set ::LVL(east_end)  6.0
set ::LVL(snap_w)    0.432
set ::LVL(snap_h)    2.16
set ::LVL(parts)     {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
# u_part4 to u_part7 are mirrored copies (MY), so that each drain edge faces
# the centre (architecture, Levels and names).
set ::LVL(mirrored)  {u_part4 u_part5 u_part6 u_part7}
set ::LVL(halo)      1.0

# Pins by edge (architecture, Floorplan). Widths of the centre regions, um.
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

set ::LVL(density) 0.55
