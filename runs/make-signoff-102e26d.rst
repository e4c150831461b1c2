Make signoff on 102e26d, release 1.2
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``102e26d`` with an empty build folder, on 15 cores, from 10:17 to
12:03 UTC on 2026-12-26 (1 h 46 min). It laid out both revisions anew from
synthesis with the fixes of release 1.2 (the reset fix in the base, read data
across a reset, a repeated seq, the synchroniser wrapper, and no cut of the
last chain's scan ports), ran their ECOs, the whole sign-off of the four
names with the locked limits compared, flat timing, block figures, the chain
flush, both revisions' reset runs and four-state runs. The summary is copied
to ``doc/reports/make_signoff_1.2.txt``. A CI run and a sign-off run of the
final top's function checks shared the machine for the first 25 minutes.

The issue behind the run asked for an ECO on each revision's signed-off
databases or a new run. A new run was taken: the changes rename the
synchronisers of both revisions, change a constraint that every stage of the
top reads, and would have needed a second ECO line from the base, while the
flow lays out both revisions in well under an hour.

=========================  ==========================  ==========================
step                       base                        final
=========================  ==========================  ==========================
partition whole sign-off   SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
top whole sign-off         SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
flat timing                insertion missed            insertion and FF spread
                                                       missed
block figures              PASS                        PASS
chain flush                4 passed                    4 passed
reset runs                 PASS, all six runs          PASS, all six runs
four-state runs            PASS                        PASS
=========================  ==========================  ==========================

Whole runs
----------

==========================  ==========  ==========  ==========  ==========
figure                      part base   part final  top base    top final
==========================  ==========  ==========  ==========  ==========
checks passed               28          29          29          30
setup at SS, ps             +41.6       +23.7       +37.9       +8.7
hold at FF, ps              +7.0        +8.6        +15.3       +6.6
hold at SS, ps              +27.0       +28.6       +33.6       +43.6
clock skew, ps              25.1        15.7        86.3        78.9
port skew, ps               12.2        8.5         39.7        41.4
static IR drop              0.515%      0.349%      0.809%      0.836%
power at TT, mW             28.3        29.2        232.6       240.4
utilization                 56.6%       57.8%       77.3%       77.5%
placed cells                19,927      21,329      43,818      50,600
==========================  ==========  ==========  ==========  ==========

Before its ECO the final top missed setup by 25.3 ps on 35 endpoints, the
worst from ``asg_cl[0]`` into ``u_asg.cl_n``, and slew on two hold buffers
(0.337 ns against 0.32 ns); the ECO's repair left +0.9 ps in the flow's
timer and sign-off read +8.7 ps. Its top has 18,872 hold cells against the
base's 12,615.

Flat timing and the clock
-------------------------

``make top-flat`` on the whole runs' parasitics, both modes:

======================================  ==============  ==============
figure                                  base            final
======================================  ==============  ==============
setup at SS, ps                         +56.1           +16.2
hold at SS / FF, ps                     +27.0 / +7.0    +28.6 / +8.6
spread at SS / FF, ps                   83.7 / 87.9     60.2 / 107.5
insertion to a partition pin, ps        347.7           357.0
insertion to the latest register, ps    574.4           591.3
shift-mode setup at SS, ps              +251.1          +118.6
======================================  ==============  ==============

The final's spread at FF misses the 100 ps bar, which release 1.0's final
met (97.7 ps). ``make part-classes`` on the whole runs' parasitics gives the
partitions' insertion at SS as 179.9 to 205.0 ps (base) and 221.6 to
235.5 ps (final), against 198.6 and 225.3 ps before; the final's mean rose
from 215.4 to 229.0 ps. The top's ECO balance planned 109.1 ps at SS and
110.0 ps at FF on the partition's Liberty views, put no stage ahead of the
spine's root and took 1 to 3 stages off every cluster. Flat timing reads
60.2 ps at SS, so the plan is far from the flat result at SS, and at FF the
top's earliest registers come at 283.6 ps where the partitions' flops start
at 349.3 ps. The rows stand in ``signoff/pending``.

One fix was tried after the run, on copies of its build: the balance took
the partitions' flop window as the views' longest clock tree path less the
flops' spread on the partition's own tree. Both tops were routed again from
the clock stage (the same routes as the run's) and put through the ECO on
the run's parasitics, and whole sign-off runs of both were started. Flat
timing on their parasitics:

======================  ==============  ==============
spread at SS / FF, ps   base            final
======================  ==============  ==============
release 1.2             83.7 / 87.9     60.2 / 107.5
with the flop window    110.7 / 79.5    82.6 / 90.7
======================  ==============  ==============

The base's top registers then reached 614.7 ps at SS against its flops'
504.0 to 544.9 ps, where the plan had read 77.3 ps, so the rule was not
kept; the whole runs were stopped in their drc, with every check before it
passed.

``make part-classes`` first stopped on both partitions, because one driver
in each (an adder's unused carry output, ``_23834_/CON`` in the base) has no
load, so no extraction annotates it, and the script took that as another
layout's parasitics. ``80bddb8`` leaves load-less drivers out of the count;
the script still stops on the base's parasitics read with the final's
layout (3,304 drivers unannotated). Those insertion figures came from that
script on this run's layouts, run from a copy outside the clone.

Block figures: IR drop sum 1.324% (base) and 1.185% (final), block SLVT
share 3.84% and 4.15%.

Noted during the run
--------------------

A ``make part-classes`` started in the clone with ``THREADS=2`` while the
top runs were going re-ran synthesis of both partitions, since the thread
count enters the synthesis key. The netlists came out byte for byte the
same, so no later stage's key moved and no layout changed, and a make with
``THREADS=8`` restored the keys. The README's Building section now says
that later makes need the run's thread count.

After the run, ``make handoff-all THREADS=8`` in the same clone built 34
views of each revision from the run's layouts and whole runs without
rebuilding a stage; the top's abstract check passes in both (2,654 signal
pin shapes open from the edge). The manifests say "with uncommitted
changes", which are the pictures and ``runs/signoff.csv`` that the run
itself rewrote in the clone.

Layouts: partition base ``afb491e6...``, final ``b82a5841...``; top base
``c0d7e5d2...``, final ``f8d0f5a5...`` (sha256 of ``final.def``).
