South band of pob_top, 16 um to 25.92 um
========================================

The south band is the strip between the die's south edge and the partition
row. The eight drain buses come down to it, and it holds their repeaters,
the merge and the partitions' clock spine. The first cut gave it 16 um.

Cause and fix
-------------

With 16 um the first global route of the top overflowed on 6,366 gcell
edges, nearly all of them across the band between x 400 and 800 um. There
the drain buses, their repeaters and the merge share the band's horizontal
tracks, while over ``u_part3`` and ``u_part4`` the buses found room on M6 and
M7. The run's map is ``doc/img/pob_top_congestion_band16.png``. The band was
widened to 23.76 um (commit ``be898f8``), and the top then routed with no
router violation. Global routing still left 22 to 32 edges a track over the
adjusted capacity in one column of gcells at x 653 um in the merge. They had
free tracks and passed to the detailed router.

Once every port had its buffer (``top-port-buffers.rst``), one run on the
23.76 um band overflowed the full capacity on 3 edges of that column and
another run on none. The route stage stops on any edge over the full
capacity, so the band was widened again to 25.92 um (commit
``93e0119``), which raised the die from 142.56 to 144.72 um.

Reports
-------

The 16 um run is known only from ``doc/flow.rst`` as of commit ``be898f8``::

    global route overflowed on 6,366 gcell edges, nearly all across the band
    between x 400 and 800 um, where the drain buses, their repeaters and the
    merge share the band's horizontal tracks

The 25.92 um run, ``build/pob_top/base/reports/floorplan_summary.txt``::

    die_um 1218.672 x 144.72
    south_band_um 25.92

``build/pob_top/base/reports/route_summary.txt``::

    groute_overflow_edges 25
    groute_edges_over_full_capacity 0
    route_violations 0

``build/pob_top/base/logs/route.log``, first global route::

    [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.

The summary's 25 equals the number of markers in ``reports/congestion.rpt``,
while the log counts 28 edges. The two counts were not reconciled.

Before and after
----------------

====================  ================  ========================  ==========  ========  ========  =======
south band            die (um)          first global route        detailed    setup SS  hold FF   commit
                                                                  route       (ps)      (ps)
====================  ================  ========================  ==========  ========  ========  =======
16 um                 not recorded      6,366 edges over          not run                         be898f8
23.76 um              1,216.944 x       22 to 32 edges over       0 faults    +5.6      -9.7      be898f8
                      142.56            adjusted, 0 over full
23.76 um, buffers     1,218.672 x       3 edges over full in      stopped                         93e0119
                      142.56            one run, 0 in another
25.92 um              1,218.672 x       25 markers over           0 faults    +21.5     -0.7      93e0119
                      144.72            adjusted, 0 over full
====================  ================  ========================  ==========  ========  ========  =======

Setup and hold are the flow's own figures on extracted wires after the
route stage, before the ECO. Empty cells were not recorded.

Failed or unchecked
-------------------

- The 16 um run's die, timing and log are not in the build folder, and no
  commit records them. Whether its 6,366 edges were counted against the
  adjusted or the full capacity is not recorded either.
- The build folder holds one route of the 25.92 um band. Whether it stays
  clear of the full capacity from run to run was not measured.
- The pending row for the top's IR drop notes that the drop rose from
  0.97% to 1.237% with the 25.92 um band, against the top's 1.0% share
  (``top-centre-channel.rst``).
