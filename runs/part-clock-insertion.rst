pob_part: the clock tree under its 200 ps insertion budget
===========================================================

On release 1.2's layouts ``make part-classes`` on the whole runs' parasitics
read 205.0 ps from the partition clock pin to the latest flop at SS in the
base and 235.5 ps in the final, against the 200 ps of the project
specification (section Clocking). These runs read the clock stage's
databases, changed the partition's tree, and checked each revision at the
clock stage, at the route stage on the flow's extraction, and on sign-off's
slack, electrical and clocks runs after the partition's ECO.

Cause
-----

The base's latest flops (``u_ingress.i0_data``, behind the ingress gate
copies at the west end of the north band) sat 6 levels deep: the root
BUFx24 16 um from the pin, about 70 um of trunk to the first branch, two or
three branch buffers and one or two leaf levels across the band, then the
ICGx4 copy, each stage 25 to 43 ps at SS. Two settings made the tree later
than it needs to be:

- The 10 ps skew bound is below the 32 ps that the tree builder holds back
  for legalizing and routing, as its own balance message said. Under it the
  builder split the leaves into more clusters (123 leaves and 144 buffers,
  against 106 and 127 at 40 ps) and built a later tree whose spread was no
  smaller (23.4 ps at SS, against 23.8).
- The leaves aimed at 37.5 ps of slew, the libraries' default, where the
  flow's limit is 60 ps. The final's leaves drove 6 or 7 gates each, and
  30% of its registers sat one level deeper.

In the final, after those two, the latest flop ``u_drain.p_byp`` hung on a
BUFx4 branch that the SRAM clock step had also given all four SRAM clock
buffers, across 47 um (60.5 ps of slew at the clock stage), and the ten
registers behind the ``u_alloc.g_lt[96]`` gate came next: the builder puts a
BUFx24 behind every ICGx4 whose registers span 46 um or more, and behind
none at 45 um or less.

Changes
-------

1. ``a1484a4``: a skew bound of 40 ps and a leaf slew aim of 48 ps (four
   fifths of the 60 ps limit).
2. ``f93c582``: the SRAM clock buffers that pick one net share a driver of
   their own (SLVT BUFx8 at that net's driver), and a gate whose registers
   span more than 45 um is copied like one with too many registers.

Tried and not kept, at the clock stage unless said (max insertion at SS,
ps): gate copies of 32 or 48 registers (base 208.2 and 214.1, final 238.6
and 227.1), the tree's buffers forced to BUFx24 (base 244.3, one level
more), BUFx4 taken from the list (base 202.3, final 217.4), the SRAM net's
driver upsized (final 204.3 at route), and copies of gates spanning over
40 um with change 1 alone (base 207.7, final 212.1).

Figures
-------

Max and mean insertion at SS, ps:

=================================  =============  =============  =============
stage, revision                    release 1.2    change 1       changes 1, 2
=================================  =============  =============  =============
clock stage, base                  213.2 / 203.3  200.6 / 187.6  198.3 / 186.4
clock stage, final                 244.4 / 236.4  211.2 / 195.9  198.6 / 188.5
route, own extraction, base        205.9 / 194.3  193.5 / 182.1  191.1 / 180.8
route, own extraction, final       234.1 / 227.3  202.5 / 190.0  193.9 / 183.8
sign-off, after the ECO, base      205.0 / 193.8  194.7 / 182.4  191.5 / 180.3
sign-off, after the ECO, final     235.5 / 229.0  205.1 / 189.4  194.8 / 184.3
=================================  =============  =============  =============

After the ECO, with changes 1 and 2 (release 1.2 in brackets): setup at SS
+34.7 ps in the base (+41.6) and +36.0 ps in the final (+23.7), hold at FF
+7.7 (+7.0) and +7.6 (+8.6), port registers within 4.4 and 6.7 ps of the
mean (DR-7), clock slew at the registers 41.8 and 44.2 ps, spread 20.8 and
21.1 ps at SS. The SRAMs are clocked 31 to 37 ps ahead of the registers'
mean in the final (4 to 10 ps behind it before) and 8 to 46 ps ahead in the
base. Hold into the SRAMs is +50.5 ps (base) and +59.0 ps (final); the
pointer chase keeps +140.0 and +161.2 ps of setup. Route violations 0, and
``make part-dr8`` passes on both. The slack, electrical and clocks runs
passed on both revisions, before and after the ECO. The route figures come
from a scratch session that repeats the flow's extraction.

Not checked here: the whole sign-off runs, the views and the top over them,
which the release run and ``runs/top-clock-slvt.rst`` record. The 45 um
span rule comes from where the builder was seen to add a buffer behind a
gate, not from a derivation.
