pob_top: an SLVT clock tree, stages ahead of the feeds, and every clocking budget met flat
===========================================================================================

Release 1.2 missed the 100 ps spread in the final revision at FF (107.5 ps)
and all three insertion budgets at SS in both revisions (``make signoff`` on
``102e26d``). These runs found the cause on that release's layouts and
parasitics, and tried each fix on the routed tops, with sign-off's slack and
electrical runs before and after the ECO and ``make top-flat`` on the
results. The partitions of runs 2 and 3 are release 1.2's, those of runs 4
and 5 come from ``runs/part-clock-insertion.rst``.

Cause
-----

A scratch session read the release's top with its whole runs' parasitics
and listed each cluster's registers at SS and FF. The clusters with many
delay stages came out early at FF when they stood in the window at SS:

=====================  ======  ===============  ===============
cluster (base)         stages  SS (ps)          FF (ps)
=====================  ======  ===============  ===============
``top_clk_c0``         0       545.1 to 568.1   340.4 to 355.9
``top_clk_c13``        6       535.2 to 572.5   275.3 to 289.8
``top_clk_c11``        8       544.0 to 561.8   279.3 to 288.6
partitions' flops      --      504.0 to 544.9   325.3 to 357.5
=====================  ======  ===============  ===============

The same session swapped every delay stage's master and read the median
stage delay: RVT 32.2 ps at SS and 16.6 ps at FF (1.94 times), LVT 24.7 and
14.3 ps (1.73), SLVT 21.1 and 13.4 ps (1.57). The partitions' trees are
SLVT, and the top's RVT stages scaled faster, so no count of them could hold
both corners.

The ECO's plan also missed. It moved a cluster by the median stage delay for
each stage, but a stage inserted in front of the cluster's loads drives the
whole cluster. In the trial of the flop-window rule on the base (recorded in
``runs/make-signoff-102e26d.rst``), ``top_clk_c4`` went from no stage to two
and its registers reached 584.4 to 614.7 ps at SS, against 548.1 to 574.4 ps
with one stage in the release: the first stage had added 56 ps or more where
the plan took 32 ps.

Runs
----

1. Clock stage, stages ahead of each cluster's feed buffer, step taken from
   each cluster's first stage (before ``38be9e2``, not committed). A first
   stage at the end of a long feed loads the feed's wire less than the feed
   buffer did, and moved its cluster by 4 to 20 ps. The balance took that as
   its step and put 29 or 30 stages on the far clusters, which ended 470 to
   505 ps late at SS. The rounds now step by the median stage delay.
2. ``38be9e2``: SLVT tree, gates and stages, stages ahead of the feeds,
   median step, window from the views' longest path less the flops' spread.
3. ``1b3199c``: a repeater halfway along each of the spine's two 259 um root
   runs. Unrepeated, each took 76 ps of wire at SS, and the first level's
   buffer 40 ps.
4. ``584a6ea`` (base, on the partition of ``a1484a4``): the ECO's plan adds
   four times any planned excess over 440 ps at SS.
5. ``8731142`` (final, on the partition of ``f93c582``), flat timing with
   the partition insertion check of ``b34aa4f``.

Flat timing, func mode, on each run's slack and electrical parasitics after
the ECO:

==================================  ============  ============  ============  ============  ============
figure (ps)                         release 1.2   run 2         run 3         run 4         run 5
==================================  ============  ============  ============  ============  ============
base spread SS / FF                 83.7 / 87.9   69.4 / 52.1   66.0 / 53.6   57.4 / 65.9   --
final spread SS / FF                60.2 / 107.5  69.9 / 50.9   74.9 / 47.5   --            52.3 / 55.1
partition pin, SS, base / final     347.7 / 357.0 252.3 / 252.1 240.9 / 236.4 238.0 / --    -- / 240.2
latest register, SS, base / final   574.4 / 591.3 478.3 / 498.5 462.2 / 480.8 442.7 / --    -- / 443.2
partition pin to its latest flop    --            --            --            189.8 / --    -- / 190.3
setup at SS, base / final           +56.1 / +16.2 +74.3 / +65.3 +74.3 / +65.3 +93.4 / --    -- / +87.6
hold at FF, base / final            +7.0 / +8.6   +7.0 / +8.6   +7.0 / +8.6   +8.3 / --     -- / +7.6
==================================  ============  ============  ============  ============  ============

Runs 4 and 5 met every target of flat timing in both modes. The ECO of run 4
planned 57.2 and 65.4 ps of spread and its latest register at 442.8 ps, and
flat timing read 442.7 ps; run 5 planned 49.3, 55.3 and 443.2 ps. Run 5's
route stage read +98.8 ps of setup at SS on the flow's extraction, where
release 1.2's final top missed by 25 ps before its ECO.

Not checked here: the whole sign-off runs and the other checks of ``make
signoff``, which the release run records. The spread at FF rose from run 3
to run 4, because the ceiling takes stages off the late clusters.
