pob_top: routing on the partition's own abstract
================================================

The first full pass routed the top on a copy of the partition's abstract,
with its pins notched open, while sign-off's routing check read the
partition's own abstract, whose obstructions covered the pins and stood
0.023 um past the outline. The check found 125 faults at the partitions'
pin edges (99 M4 spacing, 8 M4 shorts, 16 M5 shorts, 2 M4 end of line).

Fix
---

The partition now writes one abstract with every signal pin open on its
layer and its obstructions inside the outline. The top reads that file
(``build/pob_part/base/pob_part.lef``); its copy and the script that made it
are gone from the top flow. The floorplan adds the top's own routing
blockages over each partition on M1 to M5, the partition's layers, and
leaves a band of 1 um open along each edge where the partition has pins on
that layer (M5 on the north and south edges, M4 on the east and west).

Result
------

The route stage on the partition of the planned tree routed with 0
violations and 0 wiring faults, and sign-off's routing check on that layout
(``signoff run signoff/pob_top.toml --only slack,electrical,clocks,routing,ir
--out build/so/pob_top_timing``) gave::

  (not yet read: the whole run was still in its routing check)

======================================  ===========  ===========
routing check                           first pass   this layout
======================================  ===========  ===========
faults at the partitions' pin edges     125          not read
======================================  ===========  ===========

Unchecked: the band's width was not varied; the router's own marker count
is no check of the abstract (it reaches covered pins too), so only
sign-off's routing check stands as one.
