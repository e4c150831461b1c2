Thunersee-POB: implementation flow
====================================

The flow takes the partition from its RTL to a routed, signed-off layout and
its views, and the top from its RTL and the partition's views to its own
layout. Each stage is one script run by make, and its settings follow the
targets of the block implementation specification and the project
specification, sections Floorplan, Clocking, Scan chains and Budgets.

1. Driving it
-------------

``make`` drives the flow from the repository's root. Each stage is one Tcl
file under ``flow/<level>/`` and saves its database under
``build/<level>/base/``.

=======================  ===========================================  ============
target                   what it does                                 tool
=======================  ===========================================  ============
``part-synth``           ``tools/synth.tcl``                          synthesis
``part-floorplan``       ``flow/pob_part/floorplan.tcl``              router
``part-place``           ``flow/pob_part/place.tcl``                  router
``part-groute``          ``flow/pob_part/groute.tcl``                 router
``part-dr8``             ``flow/common/check_channels.tcl``           tclsh
``part-cts``             ``flow/pob_part/cts.tcl``                    router
``part-route``           ``flow/pob_part/route.tcl``                  router
``part-eco``             ``flow/pob_part/eco.tcl``, after sign-off    router
``part-views``           ``flow/pob_part/views.tcl``, once a corner;  place and
                         ``flow/common/check_abstract.tcl``           route, tclsh
``part-classes``         ``flow/pob_part/classes.tcl``, after a       place and
                         sign-off run                                 route
``part-abstract-check``  ``flow/common/check_abstract.tcl`` on the    tclsh
                         partition's abstract
``part-abstract-test``   the same on ``tests/cases/abstract``         tclsh
``part-gaps``            ``flow/common/gaps.sh`` on the partition's   klayout
                         GDS
``part-images``          ``flow/common/image.tcl``,                   openroad,
                         ``flow/common/congestion_map.tcl``           tclsh
``top-synth``            ``tools/synth.tcl``                          synthesis
``top-floorplan``        ``flow/pob_top/floorplan.tcl``               router
``top-place``            ``flow/pob_top/place.tcl``                   router
``top-cts``              ``flow/pob_top/cts.tcl``                     router
``top-route``            ``flow/pob_top/route.tcl``                   router
``top-eco``              ``flow/pob_top/eco.tcl``, after sign-off     router
``top-flat``             ``flow/pob_top/flat_sta.tcl``, after both    router
                         levels' sign-off runs
``top-images``           ``flow/common/image.tcl``,                   openroad,
                         ``flow/pob_top/congestion_map.tcl``          tclsh
``top-gaps``             ``flow/common/gaps.sh`` on the top's GDS     klayout
``gaps-test``            ``tests/gaps/test.sh``: the same on          klayout
                         generated cases
``top-excerpts``         ``doc/reports/pob_top/*.txt``                make
=======================  ===========================================  ============

- ``make part`` runs the partition to its routed layout, views, pictures and
  the DR-8 check, and ``make top`` runs the top to placement. ``make all`` runs both.
- A stage runs again only when its inputs change in content. Each stage has a
  key file (``<stage>.key``): the hash of its input files and settings. The key
  is rewritten only when the hash moves, so make's dates follow content. A
  stage that finishes copies its key to ``<stage>.done``, which is the
  stage's build stamp.
- A stage's inputs are the previous stage's database, the constraints, the
  level's ``setup.tcl``, the stage's script and the common scripts it sources.
  A new netlist with the same content restarts nothing downstream.
- Synthesis and the router run with 8 threads, pinned (``THREADS``), so that runs
  repeat.
- The kit comes from ``$FLOW_HOME/platforms/asap7`` where it lies. No path of a
  machine stands in the repository.
- The constraints are ``flow/<level>/func.sdc``. Until they stand in the
  repository the flow takes ``build/<level>/base/provisional/func.sdc``.

2. Settings
-----------

- ``flow/common/env.tcl``: libraries, LEF, barred cells, scan twins, threads.
- ``flow/common/stage.tcl``: reading the kit (the technology LEF with the
  router's short-edge rule on M3, section 13.6), corners, saving a stage.
- ``flow/pob_part/setup.tcl`` and ``flow/pob_top/setup.tcl``: the level's
  floorplan figures, pin plan and layers.

Corners: ``ss`` is SS 0.63 V 100 C, for setup, and ``ff`` is FF 0.77 V 0 C, for
hold, which is repaired at both (the constraints' 8 ps of hold uncertainty
and 5% derates hold at every corner). ``TT`` serves the views alone.
``fakeram_256x128`` has one view, which stands at both corners, and the
constraints derate it by 10%.

3. Synthesis (stage 1)
----------------------

- Synthesis at SS (``tools/synth.tcl``). The libraries are read RVT first, then LVT and SLVT, and
  ``fakeram_256x128.lib`` last: the first file sets the time unit (ps), and the
  SRAM's view is in ns. Flops and clock buffers therefore take RVT.
- Registers keep their names and store their source's value, so that
  signoff's checks pair them (``tools/README.rst``).
- The clock gates are the RTL's own ``ICGx1_ASAP7_75t_R`` cells (``pob_cg``).
  Synthesis infers none, because ``ICG*`` is barred.
- Barred cells: the platform's ``*x1p*`` and ``*xp*``; ``SDF*`` (scan comes in
  by the swap); ``DFFHQx4``, ``DFFLQx4`` and ``DFFASRHQNx1``, which have no
  scan twin in the kit.
- Each tied output has its own tie cell, which the scan stitch removes from
  ``scan_out``.
- pob_part is synthesized alone. pob_top is synthesized with pob_part as a
  black box, and the partition's views stand for it from the floorplan on.
- ``synth_counts.txt`` records cells (standard cells only), flops, clock gates,
  area, the Vt shares and ``ceil(1.1 x flops / 1500)``.

4. Sizing
---------

``make part-sizing`` synthesizes pob_part on copies of the package in
``build/pob_part/base/sizing/NB<n>/``, one for each NB of ``NB_LIST`` (16 to
48 by 4). ``rtl/pob_pkg.sv`` stays as it is. ``summary.txt`` lists cells,
flops, area and S for each NB, and names the NB nearest 21,000 cells.

Scan ports: S = ceil(1.1 x partition flops / 1500). NT is the sum over the
top's clock domains of ceil(1.1 x flops / 1500), one clock domain a chain.
NC = 8 x S + NT. The top's placement stage records the flops of each domain
and the chains they need (``top_chains_needed``).

5. Partition floorplan (stage 3)
--------------------------------

- Outline: (final-revision area + macros) / 0.55, with the final revision's
  logic taken as the base's x 1.08. Logic counts the standard cells and what
  their scan twins add. The aspect is that of the first cut (146 x 118 um),
  at most 1.25. Widths snap to 0.432 um and heights to 2.16 um, so that every
  copy in the top, mirrored or not, stays on the tracks. Once frozen, the
  outline is written into ``setup.tcl`` and no longer follows the netlist.
- SRAMs: two pairs by bit half along the south edge (``u_b0_lo`` with
  ``u_b1_lo``, ``u_b0_hi`` with ``u_b1_hi``). Each pair stands back to back
  around a shared pin channel: fakeram's pins are all on its west edge (M4),
  so the pair's west macro is mirrored (MY) and both pin edges face the
  channel (DR-8).
- The SRAM row stands at the west end of the south edge. The logic column east
  of it carries the read data to the drain register and the drain pins on the
  horizontal layers that the macros block. A first cut with the SRAMs at the
  east end, 10 um from the drain edge, overflowed: 272 drain wires ran down a
  10 um column to their pins.
- The channel is 10 um wide (project specification, section Floorplan). The drain's output register loads
  through its clock gate, with no hold mux, so the mux in the channel reads
  the two macros of its pair only (about 275 nets across the worst cut). An
  earlier RTL held the register by a mux in the channel, a third 128-bit bus,
  and needed 12 um.
- A band 12 um deep above the SRAM row, overhanging it 10 um to the east,
  holds placement to 20% density (a soft, partial blockage) during global
  placement. The read data leaves the channels there and runs east over the
  macros' north edge to the drain. Without the band, global routing put 1 to
  3 gcell edges over capacity at the corner of ``u_b1_hi``, which the DR-8
  check counts. With bands over the channels' mouths alone there were 0 to 1, varying
  from run to run. With the band at 40%: 0 in the channels and 5 elsewhere
  (NB=48). With the north pins spread (below), 40% left three edges over at
  the east channel's mouth and 30% one, while 20% leaves none in the channels.
- Taps every 25 um, 2 um off the macros.
- Power: rails on M1 and M2, straps on M5 (0.12 um, 5.4 um pitch) which are
  the partition's supply pins. The SRAMs' M4 supply bars join the M5 straps.
- Pins by edge: the cluster port on the north edge (M5), drain, grant,
  announcement, configuration and status on the east edge (M4), which faces
  the centre for ``u_part0`` to ``u_part3``, and faces west on the mirrored
  copies, and scan, ``clk`` and ``rst_n`` on the south edge (M5), east of the
  SRAMs, where wires can leave the edge.
- The 275 cluster pins are spread evenly along the north edge, on free M5
  tracks 0.15 um clear of the straps, 0.432 um apart at least
  (``north_pin_gap_um`` in the floorplan summary). Packed by the pin placer
  they stood 0.096 um apart over 26 um, and the top could put no port buffer
  between its pin and the partition's. North and south pins are 0.3 um deep
  (``set_pin_length``), so that no other net of the partition runs on a
  pin's track within 0.3 um of the edge. East and west pins keep the
  placer's 0.084 um.
- ``reports/channels.box`` records each channel as placed, for the DR-8 check.
- The final revision (``VARIANT=final``) adds a step of its own after the
  floorplan (``flow/pob_part/floorplan_final.tcl``), so that the base's
  stages keep their inputs. Every signal pin takes the layer, shape and place
  of the base's floorplan, which make builds first, because the pin placer
  follows the netlist and would move the east and south pins. The band above
  the SRAM row is 16 um deep at 10%, since the final revision's logic
  overflowed the east channel's mouth by one track at 12 um and 20%; its
  placement also aims at routes (stage 4). Each
  AO332 that synthesis makes of the bank mux and the bypass select is split
  into an AO33 for the pair, which goes into the channel, and an AO21 outside
  it. Otherwise the 128-bit bypass bus would cross into each channel
  (432 nets against 355 tracks).

6. Partition placement (stage 4)
--------------------------------

- Scan swap (``flow/common/scan.tcl``, by odb: ``scan_replace`` crashes on
  asap7): each flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL) of
  the same Vt, under the same name. SE goes to ``scan_en``. Every flop becomes
  a scan flop. The twins have QN only, so the chains invert.
- Port registers: each port's register, found through repeaters, is held in a
  band 8 um deep along its pin's edge during global placement (every port is
  registered at the partition edge). Without the bands the drain's output
  registers stayed by the read pins, and the drain port paths missed by
  187 ps.
- Bank muxes: each cell that reads both macros of a pair is held in that
  pair's channel during global placement, so that one wire a bit leaves the
  channel (DR-8).
- Global placement is timing-driven, with a virtual clock tree, at a density
  of 0.62. The final revision's also aims at routes
  (``-routability_driven``, target 0.9 of capacity, ``PART_PLACE_RC`` in
  ``flow/pob_part/part.mk``): the gcell row that the top edge of ``u_b1_hi``
  cuts has a capacity of 10 at the east channel's mouth, the rows above it
  carry 15 to 20 eastward routes each over that macro, and the final's
  bypass adds the write data to them. With timing alone the final's mouth
  was one track over; at 0.9 it is at its capacity, with the partition's
  clock insertion estimate unchanged (197.3 ps at SS), while 0.8 raised it
  to 201.7 ps. The bands, channel groups and the band above the SRAMs are then
  taken away (a DEF blockage that is both soft and partial stops openroad's
  reader, DEFPARS-6543, and sign-off reads the DEF).
- Every port gets a buffer (``buffer_ports``; sign-off's electrical check asks
  for a buffer at each port that switches). ``scan_en``, held by the
  functional constraints, gets its buffer by ``insert_buffer``, and the clock
  stage builds its tree.
- Scan stitching by location: the flops of ``clk`` are cut into S groups of
  equal count by x. Each group is walked in a U: its west half up the rows in
  a snake, its east half down again, so that both ends of a chain lie at the
  south edge by the scan ports (``scan_out`` is timed in functional mode with
  the other ports' budget; a chain that ended at the north edge missed it by
  18 ps). Chains are balanced to one flop. The stage stops if a chain passes 1,500 flops or the
  chains differ by more than 10%. ``scan_out`` loses its tie cell and takes
  the last flop. ``reports/scan_chains.txt`` walks each chain from its port.
- Repair (``repair_design``, ``repair_timing -setup``), detailed placement,
  one more setup repair for what legalisation moved, detailed placement.
- Timing at SS and FF, functional mode, with scan flops, clock gates, OCV
  derates and uncertainty as the constraints give them, with ideal clocks.
  ``reports/place_classes.txt`` gives the worst setup slack at SS and hold at
  FF by class: pointer chase (to the SRAM address pins), drain read (from the
  SRAM read data), ingress and CAM (register to the ingress registers),
  credit (register to the credit registers), grant wire, drain wire, and the
  other ports. The worst path of each class stands in
  ``reports/place_path_<class>_ss.txt``.

7. Partition global route (stage 5): the DR-8 check
----------------------------------------------------

- Signals on M2 to M5 (M1 holds the rails and the cells' pins), clocks on M4
  and M5, a quarter of each layer kept back for detailed routing (the
  platform's adjustment).
- ``reports/congestion.rpt`` lists the gcell edges over the adjusted
  capacity. ``make part-dr8`` counts those that overlap an SRAM channel, from
  ``reports/channels.box``, and fails on any (DR-8). The check also fails when
  either input is missing or names no channel.
- Timing on the global routes at SS and FF, by class, as after placement.
- This route judges the channels only (DR-8), and the clock stage starts again
  from the placement.
- ``doc/img/pob_part_congestion.png`` is drawn from the router's own global routes
  (``groute.segs``): in each bin of 2.16 um the wire length of each direction
  over the tracks that its layers offer, less the adjustment and the macros'
  obstructions. Blue is empty, red full and white over. openroad cannot read
  the router's routes. ``doc/img/pob_part_place.png`` is the placement, drawn by
  openroad from the stage's DEF.

8. Partition clock tree (stage 6)
---------------------------------

- From the placement. The constraints are read with ``scan_en`` free
  (``POB_SCAN_EN_FREE``): hold repair then sees the shift paths (QN to SI)
  and the registers behind the clock gates, whose SE the case analysis would
  hold (closing notes: scan; asap7). The ``scan_en`` port's own paths are cut
  in the flow only: sign-off holds ``scan_en`` constant in both modes.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), not at
  the platform's 51 ohm/um.
- Clock gates first. The ingress, write-stage and drain registers sit behind
  one gate apiece, up to 276 registers spread over the whole north band. A
  gate that drives more than 24 registers is copied, one copy for each
  cluster of at most 24 of its registers (k-means on their places), on the
  same clock, enable and test enable (``pob_clone_gates``,
  ``flow/common/clock.tcl``). A gate whose registers span more than 45 um
  (half the perimeter of their box) is copied in the same way, so that no
  cluster is wider. The builder put a buffer behind every ``ICGx4`` whose
  registers spanned 46 um or more, and in the final revision the ten
  registers behind ``u_alloc.g_lt[96].u_cg_bd`` (46 um, a ``BUFx24`` behind
  the gate) were the latest but one. Its two copies drive five registers
  each, stay ``ICGx1`` and get a ``BUFx12`` each, but the builder reaches
  them 15 ps earlier at SS. This gives 99 copies and 509 gates in the base
  revision, 107 copies and 518 gates in the final. Every gate becomes SLVT,
  and a gate that drives 6 or more registers becomes ``ICGx4``, which drives
  them with no buffer behind it. Sign-off's equivalence check proves clock
  gates as enables and accepts the copies.
- The four SRAM clock pins come off the clock net before the tree, so that the
  builder puts them on no macro tree of their own. After the tree each gets
  an SLVT ``BUFx8`` of its own beside its pin, and picks the ungated tree net
  two levels above the gates whose driver is nearest to it. The SRAM buffers
  that pick one net share a driver of their own (an SLVT ``BUFx8``), placed
  beside that net's driver and fed from the same net, so that no register
  branch carries their load. In the final revision all four picked a
  ``BUFx4`` net whose only other load was the branch of ``u_drain.p_byp``,
  which then had 60 ps of slew at the clock stage and was the latest
  register on sign-off's parasitics (205.1 ps at SS). At SS the base revision's SRAMs are now
  clocked 8 to 15 ps before the register mean (``u_b1_hi`` 46 ps), and the final revision's 31 to 37 ps before it. The pointer
  chase keeps its setup margin (140.0 and 161.2 ps on sign-off's
  parasitics).
- The tree: SLVT buffers (``BUFx4`` to ``BUFx24``, root ``BUFx24``), a
  non-default rule on the root nets, skew bounded to 40 ps, and the leaves
  aimed at 48 ps of slew at the register clock pins at SS, four fifths of
  the 60 ps limit. The builder holds back 32 ps of the skew bound for
  legalizing and routing. Below that (a 10 ps bound) it splits the leaves
  into more clusters and builds a later tree with no less spread. At 40 ps
  it tries a few ps of skew on purpose (4 ps in the base revision, 2 ps in
  the final), finds nothing to gain and builds none. The 60 ps limit alone leaves the leaves at the libraries' aim of
  37.5 ps, where they drive fewer gates each, and the final revision's tree
  is then a level deeper for 30% of its registers.
- Then ``::clock_tree_built`` is 1 and the constraints are read again: the
  port delays count from the mean clock arrival at the registers (signoff's
  helper). Repair: limits (this builds the ``scan_en`` tree, 260 buffers,
  fanout 46 at most), setup, hold at SS and FF together with 4 ps in hand,
  detailed placement, setup and hold once more, detailed placement.
- ``reports/cts_clock.txt`` gives, at each corner, the insertion at the
  registers (least, mean, largest), the SRAM clock arrivals, the port
  registers' largest offset from the mean, the clock slew and
  ``report_clock_skew``.
- Insertion at the clock stage (``make part-cts`` on commit f93c582) is as
  follows, against the 200 ps at SS that the project specification
  (section Clocking) allows inside a partition.

  ========  ===========================  ===========================
  revision  SS min / mean / max (ps)     FF min / mean / max (ps)
  ========  ===========================  ===========================
  base      177.7 / 186.4 / 198.3        116.7 / 124.4 / 133.8
  final     177.9 / 188.5 / 198.6        118.2 / 125.2 / 135.2
  ========  ===========================  ===========================

  Sign-off's parasitics read 191.5 ps (base) and 194.8 ps (final) at the
  latest register at SS (``make part-classes`` on the runs of
  ``signoff run --only slack,electrical,clocks`` after the ECO, out
  ``build/so/pob_part-base-eco`` and ``build/so/pob_part-final-eco``).

  With RVT buffers and one gate for each register bank the builder made 8 to 9
  levels, 289 to 307 ps: five buffers to the gates, the gate, two buffers
  behind it, about 40 ps a stage at SS. LVT buffers gave 258 ps, SLVT
  224 ps, and copied gates with RVT buffers 327 ps. The trials stand in
  ``runs/part_cts_planned.rst``.

9. Partition route (stage 7)
----------------------------

- From the clock tree. Global route on the signal and clock layers of the
  global-route stage, with no ``-allow_congestion``: an overflow stops the
  stage. Then repair on the global routes (limits, setup, hold with 4 ps in
  hand) inside an incremental global route.
- Detailed route on M2 to M5, after which the router's own check must find no
  violation (the router's own repair mends what is left, else the stage stops).
- Fill: ``FILLER`` and ``FILLERxp5`` of every Vt (a gap beside an SLVT cell
  needs an SLVT filler). No decap is added after routing.
- ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are written before
  extraction (extraction drops the router's patches). The GDS is streamed with
  the platform's layer map (its ``.lyt``), the kit's cells as instances, and
  ``fakeram_256x128`` a black box. Pins stand on the pin datatype (``M4``
  40/251, ``M5`` 50/251) with labels on datatype 2, and the drawn metal under
  every pin shape on datatype 0: the asap7 counterpart of sky130's pin
  datatype 16 over drawing 20. Measured on the NB=48 GDS: no pin area lies
  off the drawn metal, on any layer.
- ``synth.v``, sign-off's ``files.synth``, is the synthesis stage's netlist.
- Timing on extracted wires (``rcx_patterns.rules``) at SS and FF, by class.

10. Partition ECO (stage 8)
---------------------------

- ``make part-eco SO=build/so/<run>`` after a sign-off run: it reads the routed
  database and sign-off's parasitics (``SS.spef`` for ss, ``FF.spef`` for ff)
  and repairs on them.
- Sign-off's parasitics are read before the constraints, so that the port
  delays' reference registers come from the routed clock arrivals. Sign-off
  times one corner a session and counts port delays from the register
  nearest that corner's mean, while the flow loads ss and ff together. In the flow
  the SDC therefore takes the slow corner's register and gives the least
  delays the fast corner's register's offset from it (``pob_port_refs``,
  ``flow/common/stage.tcl``; sign-off never sets ``POB_CORNER_REFS``).
  With one register for both corners the flow read the ingress port holds
  at FF 4.5 ps better than sign-off, and with these 1.1 ps better.
- First, a padding buffer comes off each setup path under 16 ps at SS whose
  endpoint keeps at least 2 ps of hold slack over what the buffer gave (16 ps
  at most at FF). On the routed wires hold at FF had more slack than the
  repair saw on estimates, and each padding buffer costs about three times its
  FF delay at SS. Then limits, setup with 12 ps in hand (the flow read the
  ingress port paths up to 8.3 ps better than sign-off), and hold with 2 ps
  in hand.
- Unchanged cells are locked around detailed placement. The wires of each net
  whose pins changed or moved are destroyed, the global route is closed
  incrementally, and detailed route, fill and the final files follow as in
  the route stage.
- On the NB=48 layout with dense north pins: 90 padding buffers off, 90 nets
  routed again, no violation. Sign-off setup at SS went from -4.7 ps to +3.2 ps,
  and hold at FF read 7.3 ps.
- On the layout with the planned clock tree (``make part-signoff``): sign-off
  read one hold miss at FF before the ECO (``gc_data[250]``, -0.9 ps), no
  padding came off, 199 nets were routed again, and sign-off then read
  +59.0 ps of setup at SS and +6.3 ps of hold at FF.
- The flow times the scan ports' paths in functional mode with scan_en free,
  which sign-off never does (scan_en is held in both modes). Its worst
  setup and hold ends there (``scan_in[0]`` to the first flop of chain 0)
  are the flow's own and are left as they read.

11. Partition views (stage 9)
-----------------------------

- From the final layout, on extracted wires, with the tree built (clocks
  propagated, so the model carries the partition's clock latency).
- A LEF abstract (``pob_part.lef``), the one that the top routes on and
  signs off with: pins, the M5 supply straps, and each layer obstructed
  inside the outline. At every signal pin a slot stays open on the pin's
  layer from the edge inward, 0.072 um wider than the pin on each side and
  0.072 um deeper, since the router spaces a wire from a large obstruction
  as from wide metal. Slots closer than that merge, so each row of east M4
  pins (0.096 um pitch) opens as one slot. The layout's metal inside a slot
  is obstructed as drawn, except the pin's own net on its track
  (``flow/pob_part/abstract.tcl``). The stock abstract covered every pin and
  stood 0.023 um past the north and south edges.
- The supply rails on the north and south edges are centred on the outline,
  and the grid's via stacks on them (rail to M5 strap) stand past it on
  both edges: V2 by 9 nm, M3 by 17 nm, V3, M4 and V4 by 12 nm, M5 by
  23 nm. The abstract obstructs each of those shapes as drawn, on its own
  layer, so that the top's router spaces its wires from them. The rails
  themselves (M1, V1, M2, 9 nm past) are left out, since the top continues
  them on the same line and nets. A router that does not see those pads
  can end a wire closer to one than the kit allows
  (``doc/design_review.rst``, section 8).
- ``flow/common/check_abstract.tcl`` then reads the abstract alone and fails
  on an obstruction more than 0.05 um past the outline, a signal pin off the
  edges, or an obstruction on a pin's layer within 0.024 um of the pin's
  way in from the edge. ``make part-abstract-test`` runs it on a good and a
  bad case (``tests/cases/abstract``). The abstract's supply pins stand
  0.009 um past the edges.
- Liberty, one corner a session (``pob_part_SS.lib``, ``pob_part_TT.lib``,
  ``pob_part_FF.lib``): with several corners loaded every view takes the slow
  clock-to-output.
- The views are written from the partition's constraints with
  ``POB_VIEWS = 1``, which leaves out ``set_driving_cell``: ``write_timing_model``
  would count it into every arc.
- ``doc/img/pob_part_route.png`` is the routed layout, drawn by openroad from
  ``final.def``.

12. Partition sign-off
----------------------

- ``make part-signoff`` rebuilds the partition from committed files, runs
  sign-off's timing for its parasitics, the ECO on them, the views, the
  whole sign-off (``build/signoff/pob_part-base``) and the class report. On
  a machine that runs several sign-offs, ``SIGNOFF_LOCK=FILE`` makes each
  sign-off run wait for the lock.
- ``make part-classes SO=FOLDER`` reads the final database with that sign-off
  run's parasitics and the functional constraints as sign-off reads them,
  and writes ``reports/classes.txt``: for each class (those of the
  placement stage, and the link read from the link table's entries to the
  drain, the first half of the pointer chase) the worst setup path at
  SS and hold path at FF, and beside each the flow's and sign-off's worst
  slack at its endpoint. It stops when a driver has no parasitics, which
  means that the run read another layout. Register paths and input ports
  agree with sign-off within 4.5 ps. Output ports read 13 to 21 ps worse in
  the flow: its timer takes the reference register's clock as a capture
  clock (early arrival and reconvergence credit for setup, late for hold),
  sign-off's the late arrival with no credit for setup and the early one for
  hold (``runs/part_correlation.rst``). The flow is left pessimistic there.
- ``doc/reports/pob_part/`` holds short excerpts, each headed by the command
  that made it: timing, clock, classes, DR-8 channels and the sign-off
  verdict.

13. Top
-------

Figures below come from the runs of 24 December at NB=48, with the
partition's routed views (``build/pob_part/base``, 141.696 x 114.48 um,
cluster pins spread), unless a line names an earlier run.

13.1 Synthesis, floorplan, placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis as for the partition, with pob_part a black box: 17,191 cells,
  8,518 flops, 180 clock gates (``top-synth``).
- The top reads the partition's own abstract (``build/pob_part/base/pob_part.lef``),
  the one that sign-off reads. Over each partition the floorplan adds the
  top's own routing blockages on M1 to M5, the partition's layers. Along
  each edge where the partition has pins on a layer (M5 north and south, M4
  east and west) a band of 1 um stays open on that layer, and the
  partition's abstract with its pins opened covers the rest of the band. An
  earlier copy of the abstract in the top flow, with the pins notched open,
  let the router reach pins that sign-off's check, on the partition's own
  abstract, found blocked (125 faults at the pin edges).
- Die 1,218.672 x 144.72 um (aspect 8.42): west end 19.872 um, eight
  partitions in one row with 8.208 um channels and a 9.936 um centre
  channel (``u_part3`` to ``u_part4``, both drain buses), east end 6.048 um,
  4.32 um to the north edge, on the partition's grid. With M7 straps every
  5.4 um an 8.208 um centre channel overflowed the full capacity on 2
  global-route edges. ``u_part4`` to ``u_part7`` are
  mirrored (MY). Taps 1 um off the partitions.
- South band 25.92 um, not the first cut's 16 um. With 23.76 um and the
  port buffers, one column of gcells at x 653 um overflowed the full
  capacity on 3 edges in one run and on none in another. With 16 um the first
  global route overflowed on 6,366 gcell edges, nearly all across the band
  between x 400 and 800 um, where the drain buses, their repeaters and the
  merge share the band's horizontal tracks
  (``doc/img/pob_top_congestion_band16.png``). Over ``u_part3`` and
  ``u_part4`` the buses found room on M6 and M7.
- Power: rails on M1 and M2 and straps on M5 for the top's own cells; M6
  straps (0.288 um, 5.4 um pitch) and M7 straps (0.544 um, 5.4 um pitch)
  over the whole strip, M7 as supply pins; over each partition the M6
  straps stand every 2.7 um (the partition's macro grid). The pitch, the
  tracks it leaves for the drain buses and the reason are derived in the
  proposed frozen outline, section Top power grid. The M6 to M7 cuts stand
  0.078 um apart.
- Pins: each gcN_* pin stands on M5 right above its partition pin, so that
  its wire runs straight down the north gap. The rest by edge: the
  assignment link at the north centre; the raster output at the south
  centre; ``clk``, ``rst_n`` and ``scan_en`` at the south centre; the
  register port on the west edge; each partition's scan ports on the south
  edge under it, the top's own under ``u_part3`` and ``u_part4``.
- Every port that switches gets a buffer (``buffer_ports``, and ``scan_en``
  by hand), the gcN_* ports too: each buffer stands in the north gap under
  its port, since the partition's cluster pins now stand 0.432 um apart.
  While those pins stood 0.096 um apart, the gcN_* wires kept no cell (hold
  cells on 686 of them had not routed), and sign-off counted 2,220 ports
  without a buffer. Setup repair may remove a port's buffer where a path
  gains by it: after the last repair, an input port (clocks aside) whose net
  does not end at one buffer or inverter gets a BUFx3 back, made
  ``dont_touch`` so that later stages keep it (``pob_keep_port_buffers``;
  the summary's ``port_buffers_put_back``).
- The router's noise cures are off at every stage of the top
  (``pnr_noise_repair_off``): at the global route they put
  13,277 buffers on nets into and over the partitions, which no limit asks
  for.
- Placement: scan swap of the top's own flops, timing- and routability-driven
  global placement around the partitions, stitching by location with the
  top's chains shared among its clock domains by flop count (clk 7 chains of
  1,205 flops, reg_clk 1 of 83), port buffers, repair, detailed placement.
  Placed: 30,209 cells, SS setup WNS +86.7 ps with ideal clocks, SLVT 3.3%.

13.2 Clock tree (``top-cts``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock plan (spine, taps, trunk rule, register clusters and their
  latencies) is derived in the proposed frozen outline, section Top clock.
  The stage builds it in this order (``flow/pob_top/spine.tcl``).
- The partitions' clock pins come off the clock net. The loads of ``clk``
  are split into 20 clusters by place, each with a root buffer at its
  centre that is held while the tree builder makes each cluster's tree.
  What the builder puts between the ``clk`` pin and the cluster roots is
  then removed.
- Every buffer, gate and delay stage of the top's tree is SLVT
  (``cts_vt``), because the partitions' trees are: RVT stages scale 1.94
  times from FF to SS against SLVT's 1.57, and RVT clusters balanced at SS
  came 30 to 50 ps early at FF.
- The spine: BUFx16f root, a repeater halfway along each of the root's
  259 um runs (``spine_step``), first and second levels and a tap under each
  partition clock pin, on M6 and M7 under the rule ``clk_trunk``
  (``create_ndr`` at twice the spacing, ``assign_ndr`` on each spine net).
  The clusters' trunk: a BUFx16f beside the root and a feed buffer under
  each cluster, which takes the place of the cluster's root, with a
  repeater every 200 um of a feed's trunk (``feed_step``). Where the
  builder made no tree below a cluster's root (it leaves a clock of a few
  registers without one), the root stays at the cluster's centre and the
  feed drives it, so that the feed never drives registers across the die
  (``cluster_roots_kept`` in ``reports/cts_summary.txt``).
- Delay stages (BUFx4) ahead of each cluster's feed buffer, in three rounds
  at the median stage delay, for the least of the larger SS or FF miss from
  the middle of the partitions' flop window (the view's longest clock tree
  path less the flops' spread in the partition's ``reports/cts_clock.txt``).
  Then every cell and net of the clock tree is held
  (``set_dont_touch``): repair otherwise sized the trees' buffers for data
  paths and moved a cluster by 54 ps.
- The tree builder, given the partitions as sinks with their views' clock
  tree path, had balanced them inside one tree of the top: 475 to 496 ps to
  the partition pins and 832 ps to the top's registers. A single tree over
  the strip with a delay chain ahead of it, balanced at FF, later overshot
  by about 75 ps at SS: 160.7 ps of flat spread at SS and 120.0 ps at FF.
- The top's chains are stitched again in the order of the tree's leaves
  (``flow/pob_top/restitch.tcl``): by location, 1,837 shift paths missed hold
  at FF; by leaf, 80. Each synchroniser's first stage stands right before
  its second, never at a chain's end. The pairs are the ``sync_first`` and
  ``sync_last`` registers of every ``pob_sync`` instance
  (``flow/pob_top/sync.tcl``). The stage stops when it finds other than the
  four wrappers of ``::LVL(sync_wrappers)``, a first stage without its
  second, or a pair that the new chains do not join (``sync_pairs_stitched``
  in ``reports/cts_summary.txt``).
- Then the constraints again on the built tree (port delays from the mean
  arrival), the flow's cut of the reg_clk chain's scan ports (their SDC
  delays are on clk), setup and hold repair at SS and FF. Hold repair may
  take the kit's HB1xp67 to HB4xp67.
- Figures on estimated wires (``reports/cts_clock.txt``, planned-tree
  partition): partition pins 364 to 366 ps at SS, 233 to 235 ps at FF; the
  top's registers 515 to 609 ps at SS, 266 to 364 ps at FF; port registers
  within 11.4 ps of the mean at SS, 12.5 ps at FF. After repair: 37,575
  cells, SS setup WNS +17.8 ps, FF hold +9.3 ps. The estimates put the
  pins 45 to 55 ps later and the clusters in the merge 40 to 110 ps earlier
  than the routed wires do, so the clock stage's balance is only a start.

13.3 Route (``top-route``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Signals on M2 to M7. Tracks kept back for detailed routing: 15% on M2 and
  M3, 10% on M4 to M7. The first global route is kept with its overflow;
  its segments and the frame feed ``doc/img/pob_top_congestion.png``. The
  stage stops if an edge is over the layers' full capacity. 22 to 32 edges
  stand a track over the adjusted capacity, with free tracks, in one column of
  gcells at x 653 um in the merge, whatever the adjustment, padding or
  routability-driven placement; they pass to the detailed router.
- Repair on the global routes, detailed route, the router's own repair if needed,
  fill with every Vt's filler, then ``final.odb``, ``final.def``,
  ``final.v`` and ``final.gds``, the last with the partition's routed GDS
  as the cell of each ``u_partN``.
- Result on the planned-tree partition: 0 routing violations, 0 wiring
  faults, 40,601 cells, SLVT 3.3%; extracted, SS setup WNS +29.0 ps, hold
  -22.7 ps at SS and +3.2 ps at FF, left to the ECO. 25 edges over the
  adjusted capacity, none over the full one. The rule ``clk_trunk`` routes
  with 13 um of its wire tapered at pins.
- The router works on the partition's own abstract and the top's
  blockages, as sign-off's routing check does. The abstract carries the
  partition's via stacks past its north and south edges (section 11).
- The top's chains, traced through the final DEF: seven of 1,205 flops on
  clk and one of 83 on reg_clk, each from its scan_in to its scan_out.

13.4 ECO and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

- ``make top-eco TOP_SO=build/so/pob_top_timing``: the routed top repaired
  on sign-off's parasitics (SS and FF). In the first round on a routed
  layout the clock's delay stages are set again on those parasitics
  (proposed frozen outline, section Top clock): stages ahead of the spine's
  root and, for each cluster, stages added or taken out, for the least of
  the larger SS or FF spread, where a register planned later than
  ``reg_arrival_max`` (440 ps) at SS costs four times its excess
  (``eco_planned_latest_ss_ps`` in ``reports/eco_summary.txt``). ``ECO_CLOCK=0`` leaves them in later rounds,
  and ``ECO_STAGES="FEED_NET N ..."`` adds stages to a named cluster, where
  the paths between two clusters want a skew that the spread does not see.
- The clk ports are then held to the block's flat mean as well as to the
  top's own: the flat mean counts the partitions' flops (43,424 of 51,859
  registers), which stand early of the top's registers at SS and late at
  FF. The gap, estimated from the partition pins, the views' clock tree
  paths and the flop counts, makes the outputs' setup at SS and their hold
  at FF harder in the flow's constraints (``POB_FLAT_GAP``, which
  sign-off never sets; 17.8 ps and 29.0 ps on the final layout).
- Then limits, setup and hold repair, new and resized cells placed with the
  rest locked, the touched nets' wires destroyed and routed again, fill,
  the final files again. The ECO rewrites ``final.odb``.
- Registers named in ``LEAF_BYPASS`` then leave their leaf clock buffer for
  the net that feeds it, and the emptied buffer goes, with only the touched
  nets routed again (``flow/pob_top/leaf_bypass.tcl``,
  runs/top-final-pins-feeds.rst). No revision names any on the SLVT tree.
- On the planned-tree partition three rounds ran: the first on sign-off's
  parasitics of the route (``build/so/pob_top_timing``): 1 stage ahead of
  the root, 11 clusters a stage less, 1 a stage more, 6,213 nets routed
  again; flat spread 83.8 ps at SS and 81.1 ps at FF, setup -3.5 ps
  (``gc6_crd[1]``) and hold -6.9 ps at FF (``ras_data[112]``). The second
  (``ECO_CLOCK=0``) on the parasitics of that layout
  (``build/so/pob_top_eco1``) left 25 setup ends in ``u_asg`` at -15.9 ps,
  launched 105 ps late of cluster ``top_clk_c3``; the third added 2 stages
  to that cluster (``ECO_STAGES="top_clk_c3_feed_n 2"``), 426 nets routed
  again, flow setup -2.8 ps at the ``gcN_crd[1]`` outputs with the flat
  gap in, hold +15.2 ps at FF.
- ``make top-flat TOP_SO=... PART_SO=...``: the top's and the partition's
  final netlists (each sign-off run's ``layout/final.v``) linked flat, each
  level's SPEF read for SS and FF, the partition's at each ``u_partN``; setup
  and hold at SS and FF, one session a mode (func, shift); clock arrival
  over every register of the block, at each partition clock pin, and from
  each pin to its partition's latest flop. It exits 1 when a target misses
  (project specification, section Clocking) or an input is missing.

13.5 Sign-off
~~~~~~~~~~~~~

- ``signoff run signoff/pob_top.toml --only timing,layout --out
  build/so/pob_top_tl`` between layouts; a whole run into
  ``build/so/pob_top_full``, one whole run on the machine at a time.
- ``make top-excerpts`` writes ``doc/reports/pob_top/``: each file headed by
  the command that made it.

13.6 Short-edge gaps
~~~~~~~~~~~~~~~~~~~~

The kit's design rule manual (section 3.12, whose rules for M1 hold for M2
and M3) sets the least gap between two edges of a layer by their lengths:

====  ==============================================  =========
rule  edges                                           least gap
====  ==============================================  =========
S.1   any two                                         18 nm
S.2   one 36 nm or shorter, the other longer          25 nm
S.3   both 24 to 36 nm                                27 nm
S.4   both under 24 nm                                31 nm
S.5   one 24 to 36 nm, the other under 24 nm          31 nm
====  ==============================================  =========

The kit's deck, which sign-off's drc runs, drops every marker that touches
an edge of another length class, so a gap at a short edge passes however
small, and sign-off reads a die this large in windows.

The router. The technology LEF's end-of-line rule on M3 takes only an edge
under 25 nm as a line end, and holds an edge of 25 to 36 nm to the plain
18 nm, such as the 34 nm ends of the power grid's 90 x 34 nm M3 via pads.
Every stage reads a run-time copy of the technology LEF, written into
``build/tech`` by ``pob_tech_lef`` (``flow/common/stage.tcl``), whose M3
has a second end-of-line rule: an edge under 37 nm keeps 25 nm from any
edge and 31 nm from another such edge. This is S.2, S.4 and S.5, and
stricter than S.3 (31 nm for 27). The floorplan reads it, and every later
stage's database carries it. M2 keeps the kit's rule: the same rule there
moved every M2 track up by 7 nm at the floorplan. M1 is the cells' own
layer and the router does not use it.

The check. ``flow/common/gaps.drc`` measures these gaps on M1, M2 and M3
over the whole die, each edge at its full length in the merged layer, with
klayout in tiles of 50 um and the flow's threads, and fails every gap
under its rule's figure:

===========  =======================================  =========  ====
class        edges (end under 24 nm, mid 24 to 36 nm  fails      rule
             inclusive, side over 36 nm)              under
===========  =======================================  =========  ====
under18      any two                                  18 nm      S.1
end_end      end against end                          31 nm      S.4
end_mid      end against mid                          31 nm      S.5
end_side     end against side                         25 nm      S.2
mid_mid      mid against mid                          27 nm      S.3
mid_side     mid against side                         25 nm      S.2
===========  =======================================  =========  ====

``make part-gaps`` and ``make top-gaps`` run it on a level's GDS through
``flow/common/gaps.sh``, which fails on a missing GDS, a crash, a summary
without its 18 counts or any gap, and writes ``reports/gaps.txt`` (each
count with its least gap, up to three places of each class, verdict) and
``reports/gaps.lyrdb``. ``make signoff`` runs both after each revision's
ECO. On release 1.6's layouts it finds no gap of any class on M1 to M3
at either level (``make signoff`` on ``66322aa``). ``make gaps-test`` generates a good case, whose
gaps all stand at the least legal width of their class, and ten bad ones
(``tests/gaps/cases.rb``), among them a mid to side gap of 21 nm, an end to
mid gap of 28 nm and a 24 nm edge 26 nm from a 30 nm one: the good one
passes with every count 0, each bad one fails with a gap of its class, and
a missing GDS fails.

14. Functional ECO
------------------

A functional ECO revision takes an RTL change into the final revision's
signed-off databases as a scripted stage, in place of a new layout. Its
targets are in ``flow/eco_cones.mk`` for each revision named in
``ECO_VARIANTS``, which is empty at present. Revision eco1 was made this way
and signed off on commit ``8892e4d``, which has its rules (``make rtl-eco1``,
``eco/reset.patch`` after the cut-through patch, ``flow/pob_part/eco1.tcl``
and ``flow/pob_top/eco1.tcl``). Its reset fix is now part of the RTL of both
revisions, which are laid out anew. The targets, names and figures below are
those of eco1 on ``8892e4d``.

========================================  ==================================================  ====================
target (``VARIANT=eco1``)                 what it does                                        tool
========================================  ==================================================  ====================
``part-synth``                            ``tools/synth.tcl`` on ``build/rtl/eco1``           synthesis
``part-eco-eq``                           that netlist against the patched RTL, ``scan_en``   equivalence checker
                                          at 0
``part-eco-cones``                        ``tools/netlist_diff.tcl``,                         equivalence checker,
                                          ``flow/common/eco_netlist.tcl`` twice, then         router
                                          ``flow/pob_part/eco1.tcl`` on a copy of
                                          ``build/pob_part/final/final.odb``
``part-views``, ``part-images``           views and the routed picture of the ECO layout      router, openroad
``top-synth``, ``top-eco-eq``             the same for the top                                synthesis,
                                                                                              equivalence checker
``top-eco-cones``                         the same with ``flow/pob_top/eco1.tcl`` on          equivalence checker,
                                          ``build/pob_top/final/final.odb`` and the eco1      router
                                          partition's views
``top-images``                            the routed picture of the top's ECO layout          openroad
``part-eco-except``, ``top-eco-except``   the ``[frozen]`` except list of the sign-off        tclsh
                                          configuration against the run's
                                          (``ECO_EXCEPT=write`` copies it there)
========================================  ==================================================  ====================

An ECO revision must not run the floorplan, placement, clock or route stages of
its own, because they would lay the level out anew over the ECO's
``final.def``. Make stops with an error where its floorplan or route stage
would start (``make VARIANT=eco1 part-floorplan`` showed it on ``b466db2``), and its
pictures are the routed layout alone.

14.1 Changed registers
~~~~~~~~~~~~~~~~~~~~~~

The changed registers are found by comparing the two synthesized netlists,
the final revision's and eco1's. The equivalence checker compares them
register by register, with registers paired by name and ``scan_en`` at 0,
and lists every point at which they differ, each register's data and each
clock gate's enable (``tools/netlist_diff.tcl``, ``$(EQ_DIFF)``; the list is
``eco_diff.txt``). A point that it leaves undecided, or a list shorter than
its count, stops the stage. A register found in eco1 alone is added, one
found in the final alone is removed, and a kept register or clock gate
whose clock source moved stops the stage. Sign-off's equiv check compares
the ECO layout with the eco1 netlist (``files.synth``), so a register that
the list missed fails there.

Registers are matched on their RTL name. Synthesis appends the cell it
inferred (``$_DFF_P_``, ``$_SDFF_PP0_``), which moves when a register gains
a clear, so the suffix is dropped on both sides. Gate and net names are
not matched.

=========  ======================================  ===========================
level      changed points                          registers
=========  ======================================  ===========================
pob_part   ``u_credit.crd_q[1:0]``                 none added or removed
pob_top    ``asg_rdy``, ``ras_vld``, 80 registers  ``req_tgl``, ``ack_tgl``,
           of ``u_regs`` and the enables of its    ``ack_seen`` removed
           clock gates ``u_cg_cfg``, ``u_cg_f``,
           ``u_cg_r``, ``u_cg_hold``
=========  ======================================  ===========================

The top's 80 ``u_regs`` registers are the handshake's own and every
register that the register port writes (``cfg_en``, ``cfg_rsv``,
``err_part``, ``err_seq_gap``), whose write strobe now comes from the new
access condition.

14.2 Copying the cones
~~~~~~~~~~~~~~~~~~~~~~

A changed endpoint's cone is its fan-in in the eco1 netlist down to
registers, input ports, macros and clock gates. Buffers inside it are left
out, since the repair buffers the layout as it needs. Each net of the cone
gets a signature: its values under 1,024 patterns, with every register
output, input port and macro output drawn from its name so that every
session draws the same, and its support (the registers, ports and macro
pins that it reads). A cone net whose signature a net of the database
carries is taken from the database, and only the gates behind the other
nets are added. Nets whose values are nearly constant (rare) are never
taken, because two nets that differ on a rare event (a write decode) look
alike there. For the same reason a net with a rare net behind it is taken
only where every net behind that rare net has a counterpart in the
database as well. The database session then does the following, with the fill
removed and every placed cell locked:

- The missing gates are created under new names (``eco1_c<N>``) on new
  nets. A register output in the cone takes the register's net in the
  database, or the output of its repair buffer where that buffer is the
  net's only load. Synthesis and the scan swap both leave QN-only flops
  (DFFHQN, SDFH), so the pin has the same polarity in both. An input port
  is read behind its port buffer, so that every port keeps one load.
- Each changed endpoint moves to its new cone. Gates left with no load are
  removed, back to the registers, except registers, macros, clock gates,
  clock-tree cells, ties, port buffers and cells that are not to be
  touched.
- A removed register leaves its scan chain (the next SI pin, or the port
  buffer of ``scan_out``, that its QN reached through buffers takes its SI
  net) and goes. Its output must be left with no load.
- An added register is placed beside its cone and clocked from the leaf net
  of the nearest register with the same clock gate or port. Added
  registers are not stitched into a chain.
- New cells start at the mean of their neighbours and are legalized with
  the rest locked.

14.3 Repair and route
~~~~~~~~~~~~~~~~~~~~~

Timing is read on sign-off's parasitics of the final revision
(``build/so/pob_*-final-parasitics``, one ``read_spef -corner`` a corner).
Those were taken before the final's own timing ECO, so the nets that ECO
added have none, and on them the flow read hold misses that sign-off had
passed. The repair (``repair_design``, setup and hold with the flow's ECO
margins) is therefore held to the new cells, their nets and the gates that
drive those nets: every other cell and net is not to be touched for the
call. The clock tree is left alone. After the detailed route, rounds of
repair on the flow's own extraction of the routed wires follow, held the
same way, because the first repair read estimates on the new nets. The nets whose pins changed or moved lose their wires and are
routed again by the incremental global route and the detailed route (a
DRT-1231 stop clears the named cells' nets and routes again), then the
fill goes back and the final files are written (``pob_write_final``).

The stage writes ``reports/eco1_summary.txt`` (cells added, removed and
resized, nets routed again, timing before and after),
``reports/eco1_except_cells.txt`` with every such cell by name, and
``reports/eco1_except.txt``, the ``[frozen]`` except list. That list names
the removed and resized cells and the added flops, which are the changes
that ``placement`` and ``clock_tree`` count. Added gates are left out,
because sign-off fails a listed name that matches no change.
