Thunersee-POB: proposed frozen outline
======================================

The outline below is proposed for freezing, so that the final revision
keeps it (block implementation specification, Final drop, and project
specification, section Floorplan). RTL freeze has not been declared, so it
is not frozen yet. Figures come from the flow's floorplan reports of the base
revision at NB = 48.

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
- Pins: the cluster port is on the north edge, drain, grant, announcement,
  configuration and status on the edge that faces the centre, and scan, clk
  and rst_n on the south edge. The mirrored copies u_part4 to u_part7 face west.
- The 275 cluster pins (gc_vld, gc_sb[0:15], gc_data[0:255], gc_crd[0:1], in
  that order from the west) stand on M5 tracks spread evenly between 2 um
  from each corner, 0.15 um clear of the M5 straps, 0.432 um apart at
  least, and each is 0.3 um deep. The top's port buffers stand under them in
  the north gap. The other pins are placed by the pin placer within their
  edge and are kept as the base revision's ``pob_part.lef`` gives them.
- Placed cells after the flow: 21,158 (pob_part sign-off), 57.4% of the
  outline with taps, fill aside.

2. Top
------

======================  ============  =========================================
quantity                value         arithmetic
======================  ============  =========================================
west end                19.872 um     register port
partitions              8 x 141.696
channels                6 x 8.208     at most 10 um (requirements, Outline)
centre channel          9.936 um      u_part3 to u_part4: both drain buses
                                      come down it; at 8.208 um, with M7
                                      straps every 5.4 um, 2 global-route
                                      edges were over full capacity
east end                6.048 um
die width               1,218.672     19.872 + 1,133.568 + 49.248 + 9.936
                                      + 6.048
north gap               4.32 um
partition height        114.48 um
south band              25.92 um      16 um overflowed at the merge (6,366
                                      global-route edges); 23.76 um with the
                                      port buffers overflowed the full
                                      capacity on 3 edges at x 653 um in one
                                      run (route stage)
die height              144.72 um     4.32 + 114.48 + 25.92
aspect                  8.42          the requirements' strip of about 9:1
======================  ============  =========================================

- The first cut was 1,250 x 140 um with a 16 um south band.
  The proposal is 31 um shorter and 4.7 um taller.
- Power: M7 straps every 5.4 um over the whole strip (M7 is the top's supply
  pin layer), M6 every 5.4 um. Each partition's M5 straps join the M6 straps
  that cross it.
- Pins of the top by edge as the project specification gives them (section
  Floorplan).

3. Top power grid
-----------------

Each partition draws its current from the top through its own M5 straps
(VDD and VSS, 0.12 um wide, every 5.4 um across its 141.696 um width, 27 of
each). The top's M7 straps (0.544 um, every 5.4 um over the whole strip) are
the supply pins. The top's M6 straps (0.288 um, VDD and VSS 0.384 um apart)
join the two: every crossing of a partition M5 strap and a top M6 strap of
the same net carries one M5 to M6 via of two cuts.

The static drop of the top is set by those vias near the point where the
partition's current enters. With M6 every 5.4 um the whole drop of a
partition came to 1.24% (sign-off, ir), above the top's DR-10 share of
1.0%, and 0.96 mA passed each via of the M6 straps nearest that point.
Over the partitions the M6 straps therefore stand every 2.7 um: the core
grid's places and one midway between them, drawn by the partition's macro
grid. Every M5 strap of a partition then meets M6 of its net 42 times over
the partition's height instead of 21, and each via carries half the
current.

=====================================  ==========  =============================
quantity                               value       arithmetic
=====================================  ==========  =============================
M6 tracks over a partition             1,788       114.48 / 0.064
tracks taken by one VDD/VSS pair       12          (0.288 + 0.096 + 0.288
                                                   + 2 x 0.032) / 0.064, up
pairs over a partition                 42          114.48 / 2.7
tracks taken by the grid               504         42 x 12
tracks left for signals                1,284       72% of the tracks
widest demand, over u_part3            945         the centre-edge pins of
                                                   u_part0 to u_part2, 3 x 315
demand against the tracks left         74%         (82% with the router's
                                                   10% kept back on M6)
=====================================  ==========  =============================

Over the partitions M1 to M5 belong to the partition, so M6 is the only
layer that the drain buses, grants and announcements can take along the
strip there (M7 runs across it). The 315 pins of each partition's
centre-facing edge (drain data 256, sideband 16, grant and announcement 30,
configuration, status and drain stop 13) are the widest demand, and it
stands highest over u_part3 and u_part4, which the buses of three
partitions cross.

4. Top clock
------------

The clock enters at the ``clk`` pin at the south centre. The top carries it
as one structure to the eight partition clock pins and to its own 8,435
registers on ``clk``. The partitions' flops set the block's window, since
they are 43,424 of the 51,859 registers. The top's registers are put in
that window at SS and FF together.

Spine
~~~~~

The spine is a binary tree of SLVT BUFx16f cells 9 um above the south edge:
the root beside the ``clk`` pin, a first-level buffer midway between the
clock pins of each half, a second-level buffer midway between the clock
pins of each pair, and a tap buffer right under each partition clock pin. A
repeater stands halfway along each of the root's two runs. The runs are
equal at each level, so the eight pins are matched by construction.

=================================  ===========  ============================
run                                length (um)  from
=================================  ===========  ============================
root to first level                259          pin x of u_part0 to u_part7
first to second level              150          one partition pitch
second level to tap                75           half a partition pitch
tap to partition clock pin         17           spine height to the
                                                partitions' south edge
=================================  ===========  ============================

The spine's nets, and the clusters' trunk below, run on M6 and M7 under the
rule ``clk_trunk``: twice the layer's spacing at the layer's width. The
kit's width table on M6 and M7 has 0.032, 0.16 and 0.288 um but no double
width. A 0.064 um rule was written by the router at 0.032 um throughout,
without its spacing, and a 0.16 um rule left 12 faults at its jogs and vias
(try runs of the route stage). The doubled spacing takes most of the
coupling off the 259 um runs. Unrepeated, each of them took 76 ps of wire
at SS and slowed the first level's buffer to 40 ps. With the repeater and a
tap under each pin, the pins see 15 to 18 ps of slew.

Register clusters
~~~~~~~~~~~~~~~~~

The top's registers are split into 20 clusters by place (k-means over the
clock pins and clock gates on ``clk``, each weighted by the registers
behind it). The tree builder makes each cluster's tree from a root buffer
at the cluster's centre (SLVT buffers, 30 ps skew bound, 60 ps slew at the
registers). The trees come out 90 to 440 ps deep at SS, as deep as the
clock gates and their fanout make them. A cluster therefore takes the
clock from a trunk of its own beside the spine's root: a BUFx16f on the
``clk`` pin's net, and a feed buffer under each cluster that takes the
place of the cluster's root. Hung on the spine's taps, the clusters came up
to 150 ps late, and their load moved the pins from 310 to 394 ps (run of
the clock stage).

Delay stages (SLVT BUFx4) stand ahead of each cluster's feed buffer, which
keeps driving the cluster, so that each stage drives one buffer input and
adds the same delay however large the cluster is. A stage in front of the
cluster's loads drives the whole cluster instead: on release 1.2's base, a
cluster's first such stage added 56 ps or more at SS where the others added
32 (RVT). The
partitions' window runs from the view's longest clock tree path less the
flops' spread on the partition's own tree to that longest path, after each
partition clock pin. The view's shortest path ends at an SRAM clock pin,
about 70 ps ahead of the earliest flop, so it does not bound the window.

The clock stage chooses the number of stages on estimated wires, so that
the larger of the SS and FF misses from the middle of that window is least,
stepping by the median stage delay. The ECO chooses again on sign-off's
parasitics: a number of stages ahead of the spine's root, which moves all
eight partitions, and stages added to or taken from each cluster, to make
the larger of the SS and FF spreads over every register least. A register
planned later than 440 ps at SS costs four times its excess, so the spread
gives way to the 450 ps budget to any register (project specification,
section Clocking) while it has room. Routing moves the clusters from where
the estimates put them, so only the ECO's choice holds.

The two sides scale alike from SS to FF only if their cells share one Vt.
An RVT stage is 1.94 times slower at SS than at FF and an SLVT one 1.57
times, and the partitions' trees are SLVT for their budget. With an RVT top
tree, clusters balanced to the partitions' flops at SS came 30 to 50 ps
early at FF. Every buffer, gate and delay stage of the top's tree is
therefore SLVT. The spine's runs are mostly wire, which scales less, so the
partitions' flops still come a little later at FF, relative to SS, than
the top's registers, and the ECO's choice leaves the top's registers a
little late of the partitions at SS and early at FF.

The README (Targets and results) gives the insertion to the partition
clock pins, to the partitions' flops and to any register, and the spread
over the block, as the last ``make signoff`` run measured them.
