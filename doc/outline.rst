Thunersee-POB: proposed frozen outline
======================================

This page proposes the outline that the final revision keeps (block
implementation specification, Final drop; architecture, Floorplan). It is a
proposal: RTL freeze is not declared yet (README, State). Figures come from
the flow's floorplan reports of the base revision at NB = 48.

1. Partition
------------

==========================================  ============  =========================
quantity                                    value         source
==========================================  ============  =========================
standard-cell area at synthesis             2,652.8 um2   ``make part-synth``
growth from the scan-flop swap              395.7 um2     ``make part-floorplan``
base logic                                  3,048.5 um2   sum
final revision's logic (base x 1.08)        3,292.4 um2   requirements, Final drop
four fakeram_256x128 (16.72 x 84 um each)   5,617.9 um2   the macro's LEF
area at 55% utilization                     16,200.6 um2  (3,292.4 + 5,617.9) / 0.55
outline                                     141.696 x     656 sites of 0.216 um,
                                            114.48 um     424 rows of 0.27 um
outline area                                16,221.4 um2
aspect                                      1.238         at most 1.25
utilization, final revision's estimate      54.9%
utilization, base                           53.4%
==========================================  ============  =========================

- SRAMs along the south edge, in two pairs by bit half (u_b0_lo with
  u_b1_lo, u_b0_hi with u_b1_hi), each pair around a 10 um pin channel
  (DR-8: 0 overflowed edges in either channel).
- Pins: cluster port on the north edge; drain, grant, announcement,
  configuration and status on the edge that faces the centre; scan, clk and
  rst_n on the south edge. The mirrored copies u_part4 to u_part7 face west.
- The 275 cluster pins (gc_vld, gc_sb[0:15], gc_data[0:255], gc_crd[0:1], in
  that order from the west) stand on M5 tracks spread evenly between 2 um
  from each corner, 0.15 um clear of the M5 straps, 0.432 um apart at
  least; each is 0.3 um deep. The top's port buffers stand under them in
  the north gap. The other pins are placed by the pin placer within their
  edge and are kept as the base revision's ``pob_part.lef`` gives them.
- Placed cells after the flow: 21,158 (pob_part sign-off), 57.4% of the
  outline with taps, fill aside.

2. Top
------

======================  ==========  =========================================
quantity                value       arithmetic
======================  ==========  =========================================
west end                19.872 um   register port
partitions              8 x 141.696
channels                6 x 8.208   at most 10 um (requirements, Outline)
centre channel          9.936 um    u_part3 to u_part4: both drain buses
                                    come down it; at 8.208 um, with M7
                                    straps every 5.4 um, 2 global-route
                                    edges were over full capacity
east end                6.048 um
die width               1,218.672   19.872 + 1,133.568 + 49.248 + 9.936
                                    + 6.048
north gap               4.32 um
partition height        114.48 um
south band              25.92 um    16 um overflowed at the merge (6,366
                                    global-route edges); 23.76 um with the
                                    port buffers overflowed the full
                                    capacity on 3 edges at x 653 um in one
                                    run (route stage)
die height              144.72 um   4.32 + 114.48 + 25.92
aspect                  8.42        the requirements' strip of about 9:1
======================  ==========  =========================================

- The architecture's first cut was 1,250 x 140 um with a 16 um south band.
  The proposal is 31 um shorter and 4.7 um taller.
- Power: M7 straps every 5.4 um over the whole strip (M7 is the top's supply
  pin layer), M6 every 5.4 um; each partition's M5 straps join the M6 straps
  that cross it.
- Pins of the top by edge as the architecture's Floorplan gives them.
