make signoff on a8b7c91, both revisions
========================================

The first ``make signoff`` over both revisions ran on a clean clone of
``a8b7c91`` with ``SIGNOFF_JOBS=4 SIGNOFF_CORES=5 THREADS=4``, from empty
build folders. Both partitions and both tops were built, repaired by their
ECOs and timed on sign-off's parasitics. The summary
(``build/make-signoff/summary.txt``, excerpt in
``doc/reports/make_signoff.txt``) ends::

  make signoff: 15 passed, 8 failed (logs in build/make-signoff)

Layouts
-------

The partitions came out byte for byte as the layouts signed off before
(``final.def`` of each partition after its ECO has the same md5 as the
earlier runs' builds), and the tops as the route and ECO runs of
runs/top_grt_balance.rst. So every figure of that record holds for these
layouts: sign-off setup +33.4 ps and hold +15.1 ps on the base top, +17.6
and +13.2 ps on the final top; flat spread 90.7/85.3 ps (base) and
99.3/90.3 ps (final) at SS/FF.

==========================  ======================  ======================
step                        base                    final
==========================  ======================  ======================
partition whole sign-off    SIGNOFF PASS, 27        SIGNOFF PASS, 28
top slack and electrical    met                     met
top whole sign-off          stopped                 stopped
flat timing                 pin insertion missed    not run
block figures               no top report           no top report
chain flush                 failed at build         failed at build
four-state runs             PASS                    (one step for both)
==========================  ======================  ======================

The partitions' ``lock`` check is N/A in this run, because a clean clone has
no locked limits beside it to compare; the partition runs of the same layouts
from a worktree compare them.

What failed and why
-------------------

- Top whole sign-off, both revisions. The two runs were stopped after 68
  minutes, with lvs passed (1,606 s and 1,571 s) and the drc check only
  starting. The top's drc cuts the merged GDS into 366 windows; the earlier
  whole run of the base top finished 87 windows in 47 minutes on six cores,
  so a top's drc alone takes over three hours at these job counts, and both
  tops' benches were still compiling (about 50 minutes a build, three builds
  a run).
- Chain flush, both revisions. The flush had a model for ``ICGx1_ASAP7_75t_R``
  only, and the planned partition tree uses ICGx4 SLVT copies of the gates
  (``trace_chains: no model gives pin ENA of ICGx4_ASAP7_75t_SL``).
  ``9a31e9a`` gives every clock gate of the kit the bench model's body; the
  flush then passes on both levels of the base layout (4 passed) and of the
  final layout.
- Flat timing, final revision, and block figures, both revisions: they read
  the stopped runs' reports. Flat timing of the base read the stopped run's
  parasitics and misses only the insertion to a partition clock pin
  (374.4 ps against 250, ``signoff/pending``).

Base and final revision compared
--------------------------------

Partition figures are the whole sign-off runs of this ``make signoff``; top
figures are sign-off's slack and electrical runs on the same layouts
(runs/top_grt_balance.rst); block figures are ``make top-flat`` and the
SLVT share of ``make block-figures``, whose IR sum needs the tops' whole
runs.

==============================  ==================  ==================
figure                          base                final
==============================  ==================  ==================
partition setup at SS           +59.0 ps            +55.9 ps
partition hold at FF / SS       +6.3 / +23.5 ps     +5.0 / +28.3 ps
partition SLVT share            3.5%                3.8%
partition utilization, routed   56.2%               57.7%
partition cells, placed         19,327              20,993
partition power at TT           28.4 mW             29.2 mW
partition IR drop               0.321%              0.349%
top setup at SS                 +33.4 ps            +17.6 ps
top hold at FF / SS             +15.1 / +41.5 ps    +13.2 / +32.8 ps
top SLVT share                  6.7%                5.9%
top cells, placed with taps     56,303              60,403
top power at TT                 not measured        not measured
top IR drop                     not measured        not measured
flat setup at SS, func          +59.0 ps            +17.7 ps
flat hold at FF / SS            +7.4 / +27.6 ps     +8.0 / +28.3 ps
block spread at SS / FF         90.7 / 85.3 ps      99.3 / 90.3 ps
block SLVT share                4.22%               4.28%
block cells, placed             210,919             228,347
==============================  ==================  ==================

The final revision pays for cut-through with 1,666 more cells a partition,
a deeper partition clock tree (insertion 225 ps against 199 at the latest
flop), 15.8 ps of the top's setup margin and 4,039 more hold cells at the
top, whose clusters follow the later partition flops. The block's spread
comes within 0.7 ps of its bar.

Hand-off views
--------------

The hand-off views of both revisions were built on ``1782a6d`` from this
run's layouts, copied into a clean clone's build folder, with ``make
build/handoff/VARIANT/manifest.txt VARIANT=VARIANT -o
build/pob_part/VARIANT/views.done -o build/pob_top/VARIANT/route.done``:
the stage inputs' comments had changed since ``a8b7c91``, and without
``-o`` make would have rebuilt the layouts before their ECOs. Both manifests
list all 34 views; the partition's parasitics are those of this run's whole
sign-off of the same DEF, the top's come from a parasitics-only run, and the
top's abstract check passes (2,654 pin shapes open in both revisions). The
first run of the top's view script showed that it no longer loaded the router's
hooks, so no top Liberty could be written; ``e927e26`` fixed that.

Whole runs after make signoff
-----------------------------

Whole runs of the same layouts were started on later commits, copied into a
worktree's build folder so that the lock is compared too.

- pob_part-base on ``275d767``: 27 checks passed, and exceptions failed:
  ``2 of 2 exceptions have no reason (a comment of three words or more right
  above or after it)``. The Style pass had cut the comments above the two
  ``set_case_analysis`` lines of each level's constraints to one word.
  ``6a01f46`` gives them their reasons again, and the partition's whole run
  on it gives ``SIGNOFF PASS pob_part-base: 28 passed``, the lock compared.
- pob_top-base on ``6a01f46``, with ``-j 11``: lock, size, design, structure,
  equiv, crossings, rtl, bench, coverage and gatesim passed (the bench builds
  took minutes since ``275d767``). The run then ended with a Python traceback
  when the machine's disk filled with drc windows and other runs' files, as
  did the partition's and the final revision's runs beside it. The base
  partition's and top's runs were started again on the same commit. The
  top's second run passed 19 checks in 2,589 s (lock, size, design,
  structure, equiv, rtl, crossings, placement, bench, gatesim, coverage,
  mutants, parasitics, electrical, slack, corners, lvs, power, grid) and had
  finished 133 of its 366 drc windows when it was stopped at the end of the
  working time; ir, clocks, sdc, constrained, exceptions, routing, levels and
  goals had not reported.

Whole runs on 9a90993
---------------------

The same layouts of both partitions and of the base top were judged again on
``9a90993``, from a worktree so that the lock is compared, each run with
``--record``; ``pob_part-final`` ran with ``-j 3`` and ``pob_top-base`` with
``-j 6``, side by side:

- ``SIGNOFF PASS pob_part-final: 29 passed``, lock and frozen included
  (frozen 4 of 4 against the base partition's routed layout).
- ``SIGNOFF PASS pob_top-base: 29 passed``, in 8,975 s. Its drc passed all
  366 windows (the last check to end), ir 0.814% of the supply (5.70 mV),
  routing 6 of 6, clocks 16 of 16, levels 1 of 1 and goals 5 of 5; setup
  +33.4 ps and hold +15.1 ps as before. ``doc/reports/pob_top/signoff.txt``
  and ``timing.txt`` are excerpts of its report.

On this run's parasitics, ``make top-flat`` gives the figures of the
parasitics-only run again (setup +59.0 ps, hold +27.6 ps at SS and +7.4 ps
at FF, spread 90.7 ps at SS and 85.3 ps at FF), with the insertion to a
partition clock pin the only miss (374.4 ps, ``signoff/pending``); ``make
block-figures`` on both base reports passes: IR sum 1.135% (partition
0.321%, top 0.814%, against 1.5%, 1.0% and 2.5%), block SLVT 4.22%.

The final top of this ``make signoff`` was not judged again: its pins were
found to differ from the base's (runs/top-final-pins-feeds.rst), and it was
rebuilt.

Commits after a8b7c91
---------------------

The Style merges rebuilt both levels with their changed comments and gave
the same netlists, DEFs and summaries byte for byte. The other commits change
the top bench's process structure (compile time), the chain-flush script, the
hand-off scripts, tests, documents and records.

The whole runs above cover every check of the base top; the final top of
this run had no whole run that ended.
