pob_part-final: first implementation in the frozen outline
==========================================================

The final revision (cut-through) was built from ``make rtl-final`` and the
partition flow of commit ``3899877``, in the base's outline of
141.696 x 114.48 um with the base's clock tree settings, grid and abstract.
Synthesis gave 17,165 cells (5,685 flops), 8.5% over the base's 15,825. The
sequence was that of ``make part-signoff VARIANT=final``, with the first
timing run taken out of the lock because it has no layout checks::

  make part VARIANT=final THREADS=6
  signoff run signoff/pob_part.toml -D variant=final -j 6 --only slack,electrical,clocks --out build/so/pob_part_timing
  make part-eco VARIANT=final THREADS=6 SO=build/so/pob_part_timing
  make part-views part-images VARIANT=final THREADS=6
  flock /var/cache/thunersee-signoff.lock signoff run signoff/pob_part.toml -D variant=final -j 6 --record
  make part-classes VARIANT=final THREADS=6 SO=build/signoff/pob_part-final

The layout passes every layout, timing and equivalence check, and the frozen
check against the base. The verdict is SIGNOFF FAIL, because the partition
bench of this branch still judges the base's drain rules on the final RTL.

Cause and fix
-------------

The first route stopped in global routing (GRT-0116)::

  [WARNING GRT-1285] 432 nets must cross the edge of the area from (16.0, 0.0) to (26.8, 83.2) um,
  but at these settings the router counts 355 tracks across it

Synthesis merges the drain register's bypass select with the bank mux into
one AO332 a bit, and the channel regions put each cell that reads both
macros of a pair into the pair's pin channel. The 128 bits of the bypass
register then crossed into each channel beside the 128 outputs. The final
floorplan step (``flow/pob_part/floorplan_final.tcl``) splits each of the
256 cells into an AO33 for the bank pair, which stays in the channel, and an
AO21 outside it that adds the bypass. The sign-off equivalence check proves
the split.

With the split the route closed, but the DR-8 check of the global route
(``make part-dr8``) found one gcell edge at the east channel's mouth
(x 71.8 um, y 84.0 um) over by one track. A thinner band above the SRAM row
(10% density where the setup holds 20%) cleared it.

A comparison of the PINS sections then showed that the pin placer had put
the east and south pins elsewhere than in the base, because it follows the
netlist. The final floorplan step now gives every signal pin the layer,
shape and place of the base's floorplan, and make builds the base's
floorplan first. With the base's pins the same mouth edge overflowed by one
track again. Three trials on one netlist all cleared the channels, and the
band of 16 um at 10% (the setup holds 12 um) left the fewest overflowed
edges in the whole die (2, none in a channel), so the final step sets it.
The final layout's PINS and DIEAREA equal those of the signed-off base, and
sign-off's frozen check passes::

  PASS  frozen       4 of 4 items passed, 156 s

A first frozen run had stopped in the netlist reader, because the split
named a net and a cell alike (``_21171__bank``). The net is now ``_pair``.

The base is untouched. Its stages keep their inputs, and ``make part-route
VARIANT=base`` rebuilt ``floorplan.def``, ``place.def``, ``cts.def`` and
``final.route.odb`` byte for byte equal to the signed-off ones.

Results
-------

The sign-off timing run before the ECO missed hold at FF by 0.07 ps on one
port path (``gc_data[241]``). The ECO took it to +5.0 ps and rerouted 113
nets with no violation. Base figures are from its whole sign-off
(``build/signoff/pob_part-base``), final figures from this one
(``build/signoff/pob_part-final``). The SLVT share is that of the flow's ECO
summary for both.

======================================  =================  =================
figure                                  base               final
======================================  =================  =================
setup at SS, func (ps)                  +59.0              +55.9
hold at FF, func (ps)                   +6.3               +5.0
hold at SS, func (ps)                   +23.5              +28.3
clock skew (ps)                         19.9               17.4
port skew (ps)                          10.8               9.4
insertion at SS, min / mean / max (ps)  178.7/187.2/198.6  207.8/215.4/225.3
insertion at FF, mean (ps)              123.9              144.8
cells at synthesis                      15,825             17,165
placed cells                            19,327             20,993
SLVT share of cells (%)                 3.5                3.8
cell area (um2)                         3,425.0            3,659.5
utilization, routed (%)                 56.2               57.7
wire length (um)                        192,908            220,615
power at TT (mW)                        28.4               not measured
static IR drop (%)                      0.32               not measured
======================================  =================  =================

The utilization at synthesis, logic with scan twins and macros over the die,
is 54.6% (``floorplan_summary.txt``), near the 55% that the outline was
sized for.

The pointer chase closes in one cycle at SS with no multicycle path (2
exceptions, as in the base). From ``make part-classes`` on sign-off's
parasitics::

  link_read      setup     407.1     120.3    -0.4  u_alloc.g_lt[80].nx_r[2]$_DFF_P_/QN -> u_drain.pf[2]$_DFFE_PP_/D
  pointer_chase  setup     129.2     130.3    -1.1  u_drain.gnt_seq_r[3]$_DFF_P_/QN -> u_b1_lo/addr_in[7]
  pointer_chase  hold       58.0      58.2    -0.2  u_drain.rr_q[5]$_DFFE_PP_/QN -> u_b1_hi/addr_in[5]
  port_in        hold        5.3       5.0    +0.3  gc_data[120] -> u_ingress.i0_data[120]$_DFF_P_/D

At CTS the tree had 8 to 9 levels where the base's had 6 to 7 (5,685 sinks
against 5,428), with 221 ps of mean insertion at SS against the base's 196::

  ss registers 5685 insertion min 207.8 mean 215.4 max 225.3 ps, spread 17.4 ps; port registers 591, largest offset from the mean 6.1 ps
  ss sram clock arrival ps: u_b0_hi=177.8 u_b0_lo=182.0 u_b1_hi=204.4 u_b1_lo=181.4

Open
----

- Sign-off failed bench, coverage, mutants and gatesim. Every bench run
  stops at the bench's base rule, for example ``cycle 52: batch 0 (seq 5412)
  drained before its EOB beat was sent (base revision drains complete
  batches)``. The cut-through benches are not in this branch.
- Power and IR could not run, since both take their activity from the
  workload bench, and goals failed for want of ``ir_drop_pct``. The power
  and IR drop of the final revision are not measured.
- record was not compared: this run wrote the first 11 figures of
  pob_part-final to ``runs/signoff.csv``.
- The insertion at SS exceeds the 200 ps that the project specification
  (section Clocking) allows from the partition clock pin to its flops, by
  25 ps at the latest register. The base met it. A tree with a 44 ps skew
  bound, tried on an earlier placement, gave 228 ps of mean insertion at CTS
  against 254 ps with 10 ps, and was not taken.
- The top has not been built against these views.

Second whole run, with the final revision's benches
---------------------------------------------------

The same layout was signed off again once the benches with the ``+rev=final``
expectations and the ``+test=ct`` runs were merged (``signoff run
signoff/pob_part.toml -D variant=final -j 6 --record``, out
``build/signoff/pob_part-final``). The layout, parasitics and timing are those
of the first run. Bench, coverage, mutants and gatesim now pass, and power and
IR drop have their workload.

::

    PASS  coverage     5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS pob_part-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================  ===============  ===============
figure                 base             final
=====================  ===============  ===============
setup at SS            +59.0 ps         +55.9 ps
hold at FF / SS        +6.3 / +23.5 ps  +5.0 / +28.3 ps
power at TT, workload  28.4 mW          29.2 mW
static IR drop         0.32%            0.35%
utilization, routed    56.2%            57.7%
=====================  ===============  ===============

The insertion miss of 25 ps at the latest register is not a sign-off bar and
stays open.
