Make signoff on 3144bcf, release 1.5
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``3144bcf`` with an empty build folder, on 15 cores, from 08:40 to
10:29 UTC on 2026-12-27 (1 h 49 min), beside a CI run and the sign-off drc
run below. It laid out both revisions from synthesis, ran their ECOs, the
short-edge gap check of each level, the whole sign-off of the four names
with the locked limits compared, flat timing, block figures, the chain
flush, both revisions' reset runs and four-state runs. All 30 steps passed.
The summary is copied to ``doc/reports/make_signoff_1.5.txt``. ``make
handoff-all THREADS=8`` then built the hand-off views of both revisions in
the same build folder (10:35 to 10:37): 34 views each, and the top abstract
check passed for both. Their manifests name ``3144bcf`` "with uncommitted
changes": the run's pictures and the report excerpts that the figure
commands (``make part-classes``, ``top-cells``, ``top-margins``,
``part-excerpts``, ``top-excerpts``) wrote into ``doc/`` before it.

The fault
---------

Release 1.4's final top (``make signoff`` on ``29d2291``, rebuilt from
``c20048f`` with the same layouts: sha256 of ``final.def`` ``6270ab01...``
base and ``bc974a36...`` final) ends the M3 wire of ``net12566`` at
y = 140.431 um, 14 nm above the M3 pad of a via stack of ``u_part3`` at
x = 572.481 um. The pad (``VIA34_1_2_58_52``, 572.439 to 572.529 um across,
140.383 to 140.417 um up) sits on the partition's supply rail at its north
edge (140.400 um) and stands 17 nm past it. The partition's abstract
obstructed M3 only up to the outline.

- ``flow/common/gaps.drc`` on release 1.4's four layouts: the final top
  fails with that one gap (``under18`` and ``end_side``, 14 nm); the base
  top and both partitions pass.
- The router's checker (``drt::check_drc``, openroad, window 565 to 580 um
  by 135 to 144.72 um) on release 1.4's routed final top: with the old
  abstract no violation; with the new one "Metal Spacing, net:net12566
  inst:u_part3, (572.472, 140.417) - (572.490, 140.431) on M3". So the
  router honours obstructions that a macro's abstract puts past its
  outline.
- ``signoff run signoff/pob_top.toml -D variant=final --only drc --seed 1
  -j 4`` on release 1.4's final top: drc passed, 3 of 3 items, on 366 of
  the die's 1,830 windows, with 235,472 markers in 13 rules that stock
  blocks break too, not judged (4,592 s).

The new abstract adds 117 M3, 78 M4, 93 M5, 117 V2, 78 V3 and 78 V4
rectangles past the final partition's outline; the partitions' layouts are
unchanged (sha256 of ``final.def``: base ``887b5615...``, final
``7b569587...``, as in release 1.4), and only the tops are laid out anew
(base ``35b0175c...``, final ``97c5fb7b...`` after their ECOs).

=========================  ==========================  ==========================
step                       base                        final
=========================  ==========================  ==========================
partition whole sign-off   SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
partition short-edge gaps  PASS, none                  PASS, none
top whole sign-off         SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
top short-edge gaps        PASS, none                  PASS, none
flat timing                met, both modes             met, both modes
block figures              PASS                        PASS
chain flush                4 passed                    4 passed
reset runs                 PASS, all six runs          PASS, all six runs
four-state runs            PASS                        PASS
=========================  ==========================  ==========================

Whole runs
----------

The partitions' figures are those of release 1.4.

==========================  ==========  ==========  ==========  ==========
figure                      part base   part final  top base    top final
==========================  ==========  ==========  ==========  ==========
checks passed               28          29          29          30
setup at SS, ps             +53.5       +35.9       +107.7      +75.3
hold at FF, ps              +5.5        +7.4        +13.1       +14.9
hold at SS, ps              +29.5       +23.2       +45.5       +46.2
clock skew, ps              17.2        17.1        50.2        67.4
port skew, ps               8.8         9.4         23.3        37.0
static IR drop              0.353%      0.327%      0.801%      0.823%
power at TT, mW             28.0        28.7        230.6       236.7
utilization                 56.3%       57.7%       77.0%       77.1%
placed cells                19,661      21,511      38,036      38,670
==========================  ==========  ==========  ==========  ==========

The final top's worst setup path at SS runs from
``g_rst[7].u_st.g_reg.st[1]`` to the port ``scan_out[38]`` under its
500 ps functional budget; the base's from ``asg_cl[0]`` to
``u_asg.asg_rdy``. Release 1.4's final top had +4.7 ps on the port path
``gc6_crd[0]``, padded by five hold cells. The tops carry 6,995 (base) and
8,147 (final) hold cells, against 7,899 and 8,198 in release 1.4.

Short-edge gaps
---------------

No gap of a failing class at any level. Counted, not failed (a 34 nm
power-grid via pad 21 nm from an M3 wire): 1,030 and 1,075 in the base and
final partition, 10,088 and 10,454 in the base and final top.

Flat timing and the clock
-------------------------

``make top-flat`` on the whole runs' parasitics, both modes:

==========================================  ==============  ==============
figure                                      base            final
==========================================  ==============  ==============
setup at SS, ps                             +105.3          +72.6
hold at SS / FF, ps                         +29.5 / +8.5    +23.2 / +7.4
spread at SS / FF, ps                       52.0 / 50.2     62.8 / 67.3
insertion to a partition pin, ps            239.3           241.1
insertion from a pin to its latest flop     182.2           185.4
insertion to the latest register, ps        438.8           440.7
shift-mode setup at SS, ps                  +242.6          +220.8
==========================================  ==============  ==============

``make part-classes`` on the whole runs' parasitics gives the partitions'
insertion at SS as 170.0 to 187.2 ps (base) and 173.0 to 190.2 ps (final),
as in release 1.4.

Block figures: IR drop sum 1.155% (base) and 1.150% (final), block SLVT
share 4.82% and 5.38% (the tops' 8.00% and 6.93%).

DR-8 (``make part-dr8``) reads as in release 1.4: the final's east channel
mouth at its capacity (10 of 10 tracks).
