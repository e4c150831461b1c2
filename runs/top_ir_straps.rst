pob_top: M6 straps every 2.7 um over the partitions
===================================================

The first full pass read a static drop of 1.24% at the top (sign-off, ir),
against the top's DR-10 share of 1.0%. The solver feeds each partition's
current in at one point of its outline, and from there it spreads through
the partition's M5 straps into the top's M6 straps nearest that point:
of the 567 M5 to M6 vias over ``u_part0`` on VDD, 135 carried more than
10 uA, all on the five M6 straps from y 71 to 93 um, at up to 0.96 mA each
(``ir/VDD.current.csv`` of that run). Each via has two cuts of 11.8 ohm,
so the vias alone took about 6 mV of the 7.8 mV on VDD.

Fix
---

Over each partition the M6 straps now stand every 2.7 um instead of 5.4 um:
the core grid's places and one midway, drawn by the partition's macro grid
(``add_pdn_stripe -grid part``), with M6 to M7 cuts at the core grid's
pitch. Every partition M5 strap meets M6 of its net twice as often, and
the current of the same area splits over twice the vias. The tracks that
this leaves for the drain buses are derived in the proposed frozen
outline, section Top power grid (1,284 of 1,788 M6 tracks over a
partition, 74% of them wanted over u_part3).

==========================  ===========  ===========
static drop                 first pass   M6 at 2.7 um
==========================  ===========  ===========
VDD                         1.12%        0.81%
largest, the check's figure 1.24%        not read
==========================  ===========  ===========

The figure after is sign-off's ``ir`` on the routed top of the planned-tree
partition (``build/so/pob_top_timing`` for VDD; the whole run for the
check's figure). The global route overflowed no edge over its full
capacity with the denser straps (25 edges over the adjusted capacity, as
before). Unchecked: a wider strap, which the via rule would have given two
rows of cuts, was not tried.
