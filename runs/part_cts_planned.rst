pob_part: a clock tree planned from its sinks
=============================================

The first full pass built the partition's tree with the builder's defaults
and RVT buffers: 289 to 307 ps of insertion at SS against the 200 ps that the
project specification (section Clocking) allows inside a partition. The
path to the latest registers showed the cause. The ingress, write-stage and
drain registers (up to 276 registers each) sit behind one clock gate apiece
and spread over the whole north band, so the builder put two or three buffer
levels behind each of those gates and balanced every other branch to them.
Five buffers stood between the root and the gates, about 40 ps each at SS.

Cause and fix
-------------

Buffer settings alone did not reach the target. Each large gate is now
copied once for every cluster of at most 24 of its registers (k-means on
their places), with the same clock, enable and test enable. Every gate is
SLVT, and a gate that drives 6 or more registers is ``ICGx4``, which drives
them with no buffer behind it. The tree uses SLVT buffers with a ``BUFx24``
root and a skew bound of 10 ps. The SRAM clock pins stay on the register
tree, two levels above the gates, through an SLVT ``BUFx8`` each.

The sign-off equivalence check proves clock gates as enables and accepts
cloned gates, so the copies need no exception.

Trials
------

Each line is one tree on the same placement. The first group ran the tree
alone on the first pass's placement (no repair). The second group ran the
whole clock stage (``flow/pob_part/cts.tcl``) on the placement of
``build/pob_part/try1``. Insertion is at the registers, in ps.

======================================================  =========  ===========  ========
tree                                                    SS mean    SS range     FF mean
======================================================  =========  ===========  ========
RVT, as in the first pass                               296.3      288.8-306.4  167.2
LVT buffers, SLVT root                                  257.8      253.4-265.1  157.7
LVT, slew aim 55 ps                                     250.7      246.6-258.0  153.3
LVT, sink clusters of 32                                248.3      243.3-256.5  155.0
LVT, buffer distance 120 um or a full non-default rule  257.8      unchanged    157.7
SLVT buffers                                            226.8      221.8-234.3  145.6
SLVT buffers and gates                                  224.1      219.6-229.7  150.4
SLVT inverters                                          247.4      235.6-257.8  165.5
RVT, gates copied at 32 registers                       327.2      320.6-337.4  179.4
SLVT, gates copied at 32                                213.9      208.2-220.4  140.8
SLVT, copied at 24, ``ICGx3`` from 6 registers          206.2      197.9-212.8  135.6
SLVT, copied at 32, ``ICGx4`` from 12 registers         199.3      194.8-206.4  133.6
clock stage: copied at 32, ``ICGx4`` from 12            216.6      209.3-226.4  141.0
clock stage: copied at 24, ``ICGx4`` from 12            223.0      216.6-233.1  144.5
clock stage: copied at 24, ``ICGx4`` from 6             183.9      176.3-202.3  120.5
clock stage: as above, skew bound 10 ps (kept)          196.1      187.5-206.6  128.9
clock stage: copied at 32, ``ICGx4`` from 6             192.7      177.7-214.3  127.9
clock stage: copied at 24, ``ICGx5`` from 6             186.1      174.6-199.9  124.9
======================================================  =========  ===========  ========

A trunk built by hand (two ``BUFx24`` to the centre, four taps) with the
builder on the tap and gate nets (``-clk_nets``) left the gated branches
unbalanced: 137 to 348 ps at SS. The copies at 24 registers with ``ICGx4``
from 6 gave the shortest tree but 26 ps of spread at SS; the skew bound of
10 ps brought that to 19 ps for 12 ps of insertion.

Result
------

``make part-cts`` (``reports/cts_clock.txt``, commit 1758399)::

  ss registers 5428 insertion min 187.5 mean 196.1 max 206.6 ps, spread 19.1 ps; port registers 591, largest offset from the mean 10.0 ps
  ss sram clock arrival ps: u_b0_hi=188.7 u_b0_lo=194.5 u_b1_hi=189.7 u_b1_lo=193.2
  ff registers 5428 insertion min 122.1 mean 128.9 max 137.8 ps, spread 15.7 ps; port registers 591, largest offset from the mean 7.9 ps
  ff sram clock arrival ps: u_b0_hi=124.4 u_b0_lo=130.3 u_b1_hi=125.2 u_b1_lo=129.2

=============================  ======  =======
figure                         before  after
=============================  ======  =======
insertion at SS, mean (ps)     296.2   196.1
spread at SS (ps)              18.0    19.1
insertion at FF, mean (ps)     167.1   128.9
spread at FF (ps)              14.6    15.7
clock gates (copies)           410     493
SLVT share of cells            0.7%    3.5%
routed setup at SS (ps)        -4.7    +59.7
routed hold at FF (ps)         +7.3    -0.9
=============================  ======  =======

The routed figures are sign-off's, on the routed layout before the ECO
(``--only slack,electrical,clocks``): the first pass's run, and the run on
``build/pob_part/try1`` below.

On the routed layout of ``build/pob_part/try1`` (``signoff run
signoff/pob_part.toml -D variant=try1 --only slack,electrical,clocks``)
clocks and electrical passed. The one hold miss (``gc_data[250]``, -0.9 ps)
is left to the ECO stage.

Not checked here: the tree's figures after routing and the ECO, which the
whole sign-off of the base layout gives (``part_base_signoff.rst``).
