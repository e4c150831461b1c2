Thunersee-POB: chip integration
===============================

``pob_top`` is delivered to the chip as one hard block of 1,218.672 x
144.72 um in ASAP7. It stands between the geometry crossbar to the north and
the raster engine to the south, runs its core on ``clk`` at 900 MHz and its
register port on ``reg_clk`` at 200 MHz, and holds eight copies of the
hardened partition ``pob_part`` with the top's own logic in the channels and
the south band (project specification, sections Levels and names, and
Floorplan). The chip places ``pob_top`` alone and never sees ``pob_part``,
whose views are handed off for flat timing of the block.

The base and final revisions keep the same ports, outline, pins and SRAM
placement, so this page holds for both. Where a figure differs,
each is given. They come from the runs that the README names.

Hand-off views
--------------

``make handoff-all`` builds the views of both revisions, and ``make
handoff VARIANT=final`` those of one. The target is run after ``make
signoff``, whose ECOs rewrite the final layouts, so that the views are those
of the signed-off layouts. It writes them into
``build/handoff/<variant>/pob_part`` and ``build/handoff/<variant>/pob_top``.
Nothing of it is committed. Run on a clean checkout without ``make
signoff``, it builds each level up to its routed layout only, before any
ECO.

=============  ==================================  =============================================
view           file (``pob_top`` shown)            made from
=============  ==================================  =============================================
database       ``pob_top.odb``                     the final layout, after any ECO, copied
DEF            ``pob_top.def``                     the same layout
GDS            ``pob_top.gds``                     the same layout, with the partition's GDS as
                                                   the cell of each ``u_partN``
netlist        ``pob_top.v``                       the final netlist, scan chains stitched
LEF abstract   ``pob_top.lef``                     written from the final layout
Liberty        ``pob_top_SS.lib``, ``_TT``,        written from the final layout, one corner a
               ``_FF``                             session (section Timing models)
SPEF           ``pob_top_SS.spef``, ``_TT``,       the sign-off run of this layout
               ``_FF``
SDC            ``pob_top_func_SS.sdc`` and so on,  the level's constraint file read in each mode
               one a mode and corner               at each corner as sign-off reads it
=============  ==================================  =============================================

The partition's folder holds the same set, named ``pob_part``. Its LEF and
Liberty are those of its own views stage. ``manifest.txt`` lists every view
with its size and sha256, the commit it was built from and the sign-off runs
whose parasitics were taken. The target fails if a view is missing or empty.

The parasitics are sign-off's. They are taken from the level's whole sign-off
run (``build/signoff/pob_top-base``) if its report gives the sha256 of the
DEF that is handed off. Otherwise a run of the parasitics check alone is made
into ``build/handoff/<variant>/signoff``.

Each SDC is the constraint file of the level (``flow/pob_top/func.sdc``) read
with ``SIGNOFF_MODE`` set to ``func`` or ``shift`` on the routed database,
with the corner's SPEF and the clock tree taken as built, and written back with
every value resolved. The port delays count from a register next to the
corner's mean clock arrival, so each corner has a file of its own. Times are
in ps and capacitances in fF, as in the kit's Liberty. The register named can
differ from the one that sign-off names, because sign-off times the clock
gates without their enable condition. Both stand next to the mean.

The target's own checks were seen to fail on bad inputs. The manifest failed
on an empty LEF and on a hand-off with one SDC removed. The match of a sign-off
report failed when given the partition's netlist in place of its DEF, and when
given a DEF that the report does not name.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep. Positions are in um from the
block's south-west corner, from the LEF abstract of ``make handoff``. The
port list and budgets are those of the project specification, section Ports
of pob_top.

=================================  =====  =====  ======  ==========================
port                               dir    edge   layer   position
=================================  =====  =====  ======  ==========================
``gcN_vld``, ``gcN_sb``,           in     north  M5      above ``u_partN``, table
``gcN_data``                                             below
``gcN_crd``                        out    north  M5      above ``u_partN``
``asg_vld``, ``asg_seq``,          in     north  M5, M7  x 579.360 to 580.632
``asg_cl``
``asg_rdy``                        out    north  M5      x 579.648
``ras_vld``                        out    south  M5      x 551.616
``ras_rdy``                        in     south  M5      x 551.808
``ras_data``                       out    south  M5, M7  x 568.320 to 646.304
``ras_sb``                         out    south  M5, M7  x 519.936 to 643.512
``clk``                            in     south  M5      x 609.312
``rst_n``                          in     south  M5      x 604.416
``scan_en``                        in     south  M7      x 604.544
``scan_in``, ``scan_out``          in,    south  M5, M7  ``[4N]`` to ``[4N+3]``
``[0:31]``                         out                   under ``u_partN``
``scan_in[32:35]``                 in     south  M5, M7  x 469.632 to 469.760
``scan_in[36:39]``                 in     south  M5, M7  x 762.144 to 762.432
``scan_out[32:39]``                out    south  M5, M7  x 597.248 to 598.912
``reg_clk``                        in     west   M4      y 92.256
``reg_req``, ``reg_wr``            in     west   M4      y 92.448, 94.272
``reg_addr``, ``reg_wdata``        in     west   M4, M6  y 91.520 to 96.696
``reg_ack``                        out    west   M4      y 92.352
``reg_rdata``                      out    west   M4, M6  y 23.520 to 90.360
``VDD``, ``VSS``                   inout  over   M7      section Power and grid
=================================  =====  =====  ======  ==========================

Where a group has pins on two layers, the LEF gives the layer of each pin.
The cluster pins of ``u_part4`` to ``u_part7`` run in the opposite order,
because those partitions are mirrored copies.

===  ====================  ====================================
N    x of ``gcN_*``        order from the west
===  ====================  ====================================
0    22.032 to 159.576     ``vld``, ``sb``, ``data``, ``crd``
1    171.792 to 309.480    the same
2    321.696 to 459.480    the same
3    471.600 to 609.288    the same
4    623.232 to 760.920    ``crd``, ``data``, ``sb``, ``vld``
5    773.136 to 910.824    the same as 4
6    923.040 to 1060.728   the same as 4
7    1072.944 to 1210.632  the same as 4
===  ====================  ====================================

The abstract obstructs M1 to M7 over the whole outline, except a slot at
each signal pin that keeps 0.072 um of room beside and behind the pin, so
that a router reaches every pin from outside. It also obstructs, as drawn,
the metal that stands past the outline above the supply rails: the via
stacks on the rails of the north and south edges (M3 up to 17 nm, M5 up to
23 nm past) and the ends of the M7 straps (9 nm). The rails themselves
(M1, V1, M2) stand 9 nm past the north and south edges and are left to the
chip's rows, which continue them. ``check_abstract.tcl`` fails the hand-off
if any pin shape is covered or an obstruction stands more than 0.05 um past
the outline. The partitions' abstract is built the same way, and the top
routes on it.

Clocks
------

The periods, the modes and the crossing between the two clocks are given in
the project specification, section Clocking. ``clk`` and ``reg_clk`` are
asynchronous, and the block bounds its own crossings, so the chip times no
path between the two clocks at this block.

Every port budget counts from the mean clock arrival at the block's registers,
not from the ``clk`` pin (project specification, section Clocking, and the
port budgets document, section The frame). The Liberty model carries the
insertion as its clock tree paths and in every port arc. Chip clock tree
synthesis must take the model's clock tree path as the pin's insertion delay,
so that the block's registers are balanced to the chip's.

Figures are in ps, base revision first and the final revision after the
slash where they differ.

==================================  ============  ============  ============  ===========
quantity                            SS            TT            FF            run
==================================  ============  ============  ============  ===========
``clk`` to the last partition pin   237                         172           flat timing
``clk`` to the partitions' flops    384-420 /                   269-300 /     flat timing
                                    392-423                     273-301
``clk`` to every register           384-440 /                   252-311 /     flat timing
                                    392-441                     250-316
spread over every register          55.4 / 49.0                 58.6 / 66.0   flat timing
model's ``clk`` tree path           314-464 /     256-360 /     225-321 /     hand-off
                                    309-469       252-368       222-325
model's ``reg_clk`` tree path       249-296 /     194-231 /     163-195 /     hand-off
                                    214-246       171-198       147-175
==================================  ============  ============  ============  ===========

The model's clock tree paths are its least and largest at 0 ps of input
slew.

The runs:

- flat timing: ``make top-flat`` on each top's and partition's whole
  sign-off runs of ``make signoff`` on ``66322aa``
  (runs/make-signoff-66322aa.rst)
- hand-off: ``make handoff-all`` after ``make signoff`` on ``66322aa``, in
  the same build folder: the clock pins of ``pob_top_SS.lib``,
  ``pob_top_TT.lib`` and ``pob_top_FF.lib`` of both revisions, the least of
  the minimum and the largest of the maximum clock tree path, rise and fall

In both revisions the spread meets the 100 ps of the block implementation
specification, and the insertion meets its budgets of 250 ps to a partition
clock pin, 200 ps from a pin to its partition's flops and 450 ps to any
register (``make top-flat`` on the whole runs of ``make signoff`` on
``66322aa``: 55.4/58.6 ps and 49.0/66.0 ps of spread at SS/FF, 236.9 and
237.3 ps to a pin, 182.7 and 185.3 ps inside, 439.8 and 440.9 ps to the
latest register).

Reset
-----

``rst_n`` is low active and asynchronous at the pin. It can be asserted and
released at any time against either clock.

- A two-flop synchroniser (``pob_sync``) takes it into each domain,
  ``u_sync_rst_c`` on ``clk`` and ``u_sync_rst_r`` on ``reg_clk``. The core
  reset then passes two register stations to the top's core logic and to
  each partition, which retimes it once more, so the top's core leaves reset
  on the 4th ``clk`` edge after ``rst_n`` rises and the partitions on the 5th
  (project specification, section Reset).
- Every flop has a synchronous reset or none (project specification, section
  11), so ``clk`` and ``reg_clk`` must run while ``rst_n`` is low.
- ``rst_n`` must be low for at least 20 ns (project specification, section
  Reset). The base and final revisions meet the specification's rules for a
  reset of one clock domain alone and for the ports from the first reset
  edge.
- The block's constraints bound ``rst_n`` to its synchronisers at 1,111 ps,
  clock latency left out, with no hold check.

Changes of the reset fix
~~~~~~~~~~~~~~~~~~~~~~~~

The base and final revisions carry the reset fix that the eco1 revision put
into the earlier final revision's signed-off layouts by a functional ECO.
What the chip sees at the ports changes in three ways (project
specification, section Reset; interface description).

==================  ====================================  ====================================
port                without the fix                       with the fix
==================  ====================================  ====================================
``asg_rdy``         keeps its value on the core's first   0 from the 4th ``clk`` edge after
                    reset edge (5th after the fall)       the fall; first assignment still
                                                          taken on the 6th edge after the rise
``ras_vld``         keeps its value on the core's first   0 from the 4th edge after the fall;
                    reset edge                            a beat held with ``ras_rdy`` low is
                                                          withdrawn on the 3rd
``gcN_crd``         keeps its value on the partition's    0 from the partition's first reset
                    first reset edge (6th after the       edge
                    fall)
``reg_req``,        toggle handshake inside; a reset of   four-phase level handshake inside; a
``reg_ack``         one domain alone can repeat the last  reset of one domain alone performs no
                    access or raise ``reg_ack`` with no   access and raises no ``reg_ack``
                    request
==================  ====================================  ====================================

The register port's change adds one rule for the system. A reset of one
domain alone is made with the other domain's clock stopped at least one of
its periods before ``rst_n`` falls, and started again no earlier than 20 ns
after ``rst_n`` rises. Once ``reg_ack`` has risen, the host lowers ``reg_req``
before ``rst_n`` falls. A request still held when the port leaves reset is
taken as a new one, so software writes ``CTRL.en`` after the clusters have
left reset and reads the error registers after a reset.

Power and grid
--------------

The supply pins are the M7 straps of ``VDD`` and ``VSS``. They run over the
full height of the block, 0.544 um wide, one of each net every 5.4 um: 226
``VDD`` straps from x = 1.4 um and 226 ``VSS`` straps from x = 0.728 um.
Under them lie M6 straps along the strip every 5.4 um, M5 straps in the
channels and the south band, and rails on M1 and M2. The M5 straps of each
partition, which are its supply pins, join the M6 straps that cross it, and
the SRAMs' M4 supply bars join the partition's M5 straps (project
specification, section Power and IR drop).

The chip's grid must connect to every M7 strap of both nets along its length.
Sign-off's static drop analysis feeds the block at all of its M7 straps, so
the figures below hold only for such a connection. The drop of the chip's
grid above M7 is not part of the block's 2.5%.

=====================================  =====  =================================  ==================
part of the supply path                share  measured, base / final             run
=====================================  =====  =================================  ==================
the top's grid, down to the partition  1.0%   0.814% / 0.837%                    top sign-off
inside the partition                   1.5%   0.321% / 0.349%                    partition sign-off
sum of the two                         2.5%   1.135% / 1.185%                    block figures
=====================================  =====  =================================  ==================

The figures are the whole sign-off runs of each level (README, Targets and
results, ``make signoff`` on ``7cf03fa``) and ``make block-figures`` on
their reports. The top's figure is
sign-off's static drop of the top's grid at the workload's power of the
whole block (234.1 mW base, 240.5 mW final, at TT), in which each partition
draws what its Liberty view states; sign-off notes that this makes the
top's power and drop estimates.

Scan chains
-----------

Every flop is a scan flop, and the block has 40 chains, one a
``scan_in``/``scan_out`` pair. The lengths are those of the scan chains
document, from ``make scan-flush`` on the routed netlists.

============  ========================================  ======  =========
ports         chains                                    length  clock
============  ========================================  ======  =========
``[0:31]``    chain ``k`` of ``u_partN`` on ``4N + k``  1,357   ``clk``
``[32:38]``   the top's own                             1,205   ``clk``
``[39]``      the top's own                             83      ``reg_clk``
============  ========================================  ======  =========

- The shift takes 1,357 cycles, the longest chain's. In the run that the
  scan chains document records, ``scan_out`` is the inverse of the bit
  shifted in, except on chains 34 and 38, which carry one more inverter.
- Each chain holds one clock and one edge.
- In shift mode ``scan_en`` is 1, which selects every flop's scan input and
  opens every clock gate. Both clocks run at 10 ns, and every port's budget
  is 5,000 ps from the mean arrival. In functional mode ``scan_en`` is 0, and
  the scan ports have 500 ps (port budgets document).
- The constraints hold ``scan_en`` constant in both modes, so no path from it
  is timed. It must settle before the first clock edge after it changes, and
  the layouts give no figure for its delay.
- The flush proves the shift path only. Capture, fault coverage and a test of
  the SRAMs are not covered (scan chains document, section What is not
  checked).

Timing models
-------------

Each level's Liberty is written from its final layout, in functional mode,
one corner a session, because with several corners loaded every view takes
the slow corner's clock-to-output. The corners are SS (0.63 V, 100 C), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C). The wires are extracted in the session
with the kit's rules, and the clocks are propagated through the built tree.
No input has a driving cell while the model is written, so that the clock
port's driver is not counted into every arc. The partition's constraint file leaves out its
drivers for the views, and the drivers of the top's file are dropped while it
is read. The top's model holds the partitions as their own models.

- The writer leaves out exceptions given with ``-through`` or ``-to``. Here
  they are the bounds between ``clk`` and ``reg_clk``, which lie inside the
  block.
- There is no model of shift mode. Shift timing at the chip takes the
  netlist, the SPEF and the shift SDC.
- The top's sign-off times the partitions by their models. Flat timing of
  the block across both levels (``make top-flat``) meets setup and hold in
  both modes at SS and FF in both revisions.

Estimates
---------

These figures rest on estimates rather than on the layout alone.

- ``fakeram_256x128`` has one Liberty view, taken as typical. It stands at
  every corner, derated by 10% in the partition's sign-off and its timing
  models and by 5% in flat timing, which reads the top's constraints. Every
  SRAM path in the SS and FF models, and the setup and hold figures of the
  partition, the top and flat timing, rest on it.
- Power and static drop take each SRAM as the power of its Liberty view on
  the workload (2.58 mW at TT, of which 2.43 mW internal) with 2.5 mW added,
  as if it were accessed in every cycle (project specification, section Power
  and IR drop): 5.08 mW an SRAM, 20.3 mW a partition, where the estimate
  alone would give 10 mW.
- The LEF files are abstracts written by the flow, with every layer
  obstructed over the outline apart from the slots at the signal pins, and
  the metal past the outline (up to 23 nm) obstructed as drawn.
- The block is routed with an M3 end-of-line rule that the kit's technology
  LEF lacks and its design rule manual asks (rule S.2): every edge under
  37 nm keeps 25 nm from any edge (flow document, section 13.6). The M3
  via pads that the abstract obstructs past the outline have 34 nm ends; a
  chip router that runs M3 beside the block by the kit's LEF alone can lay
  a wire 18 nm from them.
- The GDS holds no layout of the SRAMs. ``fakeram_256x128`` is an empty cell
  there.
- ASAP7 has one set of extraction rules. The three SPEF files are the same,
  and the corners of the models differ in their cells only.
