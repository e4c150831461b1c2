Make signoff on 8892e4d, release 1.1
====================================

``make signoff SIGNOFF_VARIANTS="final eco1" SIGNOFF_JOBS=2 SIGNOFF_CORES=7
THREADS=8`` ran on a clean clone of ``8892e4d`` with an empty build folder,
on 15 cores, from 23:41 on 2026-12-25 to 02:17 UTC on 2026-12-26 (2 h 35
min). It built the base revision's layouts as the start of the final's, both
final layouts with their ECOs, and eco1's layouts by the functional ECO on the
final's. It then ran the whole sign-off of the four names pob_part-final,
pob_top-final, pob_part-eco1 and pob_top-eco1 with the locked limits
compared, flat timing, block figures, the chain flush, the ECO netlists'
equivalence, eco1's reset runs and the four-state runs of both RTLs. The
base's names were not signed off in this run; release 1.0 signed them off on
``7cf03fa`` and their layouts are unchanged. The summary is copied to
``doc/reports/make_signoff_1.1.txt``.

=========================  ==========================  ==========================
step                       final                       eco1
=========================  ==========================  ==========================
partition whole sign-off   SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
top whole sign-off         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
flat timing                insertion missed            insertion missed
block figures              PASS                        PASS
chain flush                4 passed                    4 passed
ECO netlist equivalence    --                          PASS at both levels
reset runs                 --                          PASS, all five runs
four-state runs            PASS                        PASS
=========================  ==========================  ==========================

Every one of the four names passed in this run, so this is release 1.1. The
two failed steps are the flat-timing steps. They meet setup, hold and the
spread at SS and FF in both modes, and miss only the insertion budgets that
stand in ``signoff/pending``.

The summary's last line reads ``25 passed, 1 failed``, while its table has
24 passed and 2 failed steps. The tally's pattern took step names without
digits, so eco1's failed flat-timing step was not counted. The exit status
was still a failure. ``aa93eef`` fixes the pattern, which counts 2 on the
same summary.

A first run
-----------

The same command on ``8e2d24f`` was stopped after 88 minutes. Its eco1 top
step asked for the top's picture, whose rule waited for the top's own
route, so make laid the eco1 top out anew from floorplan to route over the
ECO's ``final.def`` (sha256 ``faa18702...`` where the ECO had written
``7d8fb9e7...``). The top's whole run had started on that layout.
``8892e4d`` draws an ECO revision's picture from its ECO layout alone, as
the partition's rule already did, and the run was started again from an
empty folder.

Layouts
-------

The layouts are those signed off before. The final revision's ``final.def``
is byte for byte that of release 1.0 (partition ``3d3f9bd8...``, top
``6c05af5e...``). The ECO stage wrote eco1's byte for byte as in the runs that
signed off pob_part-eco1 and pob_top-eco1 one by one (partition
``670c93f2...``, top ``7d8fb9e7...``), and ``make top-eco-except`` found the
525 names of the top's except list. The base's partition layout
(``035544a8...``) and the base top's floorplan, placement and clock-stage
DEFs, built as the start, equal release 1.0's as well.

Whole runs
----------

==========================  ==========  ==========  ==========  ==========
figure                      part final  part eco1   top final   top eco1
==========================  ==========  ==========  ==========  ==========
checks passed               29          29          30          30
setup at SS, ps             +55.9       +22.8       +10.2       +11.9
hold at FF, ps              +5.0        +5.0        +11.5       +11.5
hold at SS, ps              +28.3       +28.3       +29.5       +29.5
clock skew, ps              17.4        17.4        85.3        86.7
port skew, ps               9.4         9.4         33.8        34.6
static IR drop              0.349%      0.349%      0.837%      0.837%
power at TT, mW             29.2        29.2        240.5       240.5
utilization                 57.7%       57.7%       77.4%       77.4%
placed cells                20,993      20,993      44,923      44,988
==========================  ==========  ==========  ==========  ==========

The two top runs ran side by side at seven cores each, from 00:15 and 00:34,
and ended at 02:03 and 02:16. Their drc over 366 windows took 6,453 s and
6,098 s.

Project scripts
---------------

- Flat timing (``make top-flat`` on the whole runs' parasitics): final setup
  +17.5 ps at SS, hold +28.3 ps at SS and +8.0 ps at FF, spread 80.1 and
  97.7 ps at SS and FF; eco1 +19.8, +28.3 and +8.0 ps, spread 80.0 and
  97.8 ps. In shift mode setup is +56.6 and +49.6 ps. Insertion to a
  partition clock pin 380.3 and 380.4 ps, to the latest register 625.9 and
  625.8 ps at SS: missed.
- Block figures: IR drop sum 1.185% (final) and 1.186% (eco1), block SLVT
  share 3.97% and 3.98%.
- Chain flush: 4 passed at each revision, eco1's from the final's traced
  chains less the removed registers.
- ECO netlists: the equivalence checker proved eco1's synthesized netlists
  equal to the patched RTL at both levels with ``scan_en`` at 0 (exit 0).
- Reset runs of eco1: reset_first, reset_min with three random starts,
  reset_core, reset_reg and reset_ports pass in Verilator and the simulator.

Hand-off views
--------------

After the run, ``make handoff VARIANT=eco1 THREADS=8`` and ``make handoff
VARIANT=final THREADS=8`` in the same clone built 34 views of each revision
from the run's layouts and whole runs, without rebuilding a stage. The top's
abstract check passes in both (2,654 signal pin shapes open from the edge).
The final's views equal release 1.0's but for the SPEF files, which differ
only in their date line. The base's views were not built again in this
clone, and ``make handoff-all`` was not run as one command.
