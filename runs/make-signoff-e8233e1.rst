Make signoff on e8233e1, release 1.3
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``e8233e1`` with an empty build folder, on 15 cores, from 17:11 to
18:55 UTC on 2026-12-26 (1 h 44 min). It laid out both revisions anew from
synthesis with the clock trees of release 1.3 (``runs/top-clock-slvt.rst``,
``runs/part-clock-insertion.rst``), ran their ECOs, the whole sign-off of the
four names with the locked limits compared, flat timing, block figures, the
chain flush, both revisions' reset runs and four-state runs. Every step
passed. The summary is copied to ``doc/reports/make_signoff_1.3.txt``. A CI
run on a clean clone of the same commit shared the machine for the first
ten minutes and passed 23 of 23 steps in 607 s.

An earlier run on ``2567f38`` (15:11 to 16:59, 1 h 48 min) passed 25 of its
26 steps. The final top's whole run failed its clocks check at TT::

  fail slew/func/TT: 60.327 ps (at most 60), g_rst[0].u_st.g_reg.st[1]$_DFF_P_/CLK; 2 of 8515 pins over

The two registers are those that ``LEAF_BYPASS`` moved off their leaf
clock buffer after the ECO, for a port-skew miss of release 1.0. On the
SLVT tree the moved register stood 22.2 ps early of the port registers'
mean at SS (0.3965 against 0.4186 ns), and the net it joined was over the
slew limit. ``e8233e1`` names no register for the move; nothing else
changed. This run's partitions and base top are byte for byte those of the
earlier run (sha256 of ``final.def``), and the final top's ECO reported the
same figures.

=========================  ==========================  ==========================
step                       base                        final
=========================  ==========================  ==========================
partition whole sign-off   SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
top whole sign-off         SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
flat timing                met, both modes             met, both modes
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
setup at SS, ps             +34.7       +36.0       +88.1       +92.5
hold at FF, ps              +7.7        +7.6        +16.5       +14.4
hold at SS, ps              +24.0       +27.1       +45.4       +40.2
clock skew, ps              21.0        21.1        58.5        55.2
port skew, ps               12.9        7.6         31.7        19.9
static IR drop              0.270%      0.356%      0.805%      0.819%
power at TT, mW             28.1        28.6        232.0       235.7
utilization                 56.6%       57.6%       77.1%       77.0%
placed cells                20,008      21,175      38,530      39,257
==========================  ==========  ==========  ==========  ==========

Before its ECO the base top's slack and electrical run failed electrical on
two pins at SS (0.3985 ns of slew at ``u_merge.g_mi[2].q[85]`` and
``hold25421/Y``, against 0.32 ns); the ECO's repair mended them. The tops
carry 7,610 (base) and 8,037 (final) hold cells, against 12,615 and 18,872
in release 1.2.

Flat timing and the clock
-------------------------

``make top-flat`` on the whole runs' parasitics, both modes:

==========================================  ==============  ==============
figure                                      base            final
==========================================  ==============  ==============
setup at SS, ps                             +87.3           +87.6
hold at SS / FF, ps                         +28.4 / +7.7    +27.1 / +7.6
spread at SS / FF, ps                       58.4 / 51.7     52.3 / 55.1
insertion to a partition pin, ps            238.4           240.2
insertion from a pin to its latest flop     186.5           190.3
insertion to the latest register, ps        440.0           443.2
shift-mode setup at SS, ps                  +234.5          +184.5
==========================================  ==============  ==============

Release 1.2 read 83.7/87.9 ps (base) and 60.2/107.5 ps (final) of spread,
347.7 and 357.0 ps to a partition pin and 574.4 and 591.3 ps to the latest
register. ``make part-classes`` on the whole runs' parasitics gives the
partitions' insertion at SS as 170.7 to 191.5 ps (base) and 173.7 to
194.8 ps (final), against 179.9 to 205.0 and 221.6 to 235.5 ps in release
1.2. The top's ECO planned 58.9/55.5 ps (base) and 49.3/55.3 ps (final) of
spread, with the latest register at 439.3 and 443.2 ps, and put no stage
ahead of the spine's root.

Block figures: IR drop sum 1.075% (base) and 1.175% (final), block SLVT
share 4.12% and 4.32%.

Not run after the run: ``make handoff-all``, so the hand-off views were last
built on release 1.2.

Layouts: partition base ``3db435a1...``, final ``f20178c2...``; top base
``ceeadc1e...``, final ``79ea39f4...`` (sha256 of ``final.def``).
