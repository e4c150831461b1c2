Make signoff on 66322aa, release 1.6
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``66322aa`` with an empty build folder, on 15 cores, from 14:04 to
15:45 UTC on 2026-12-27 (1 h 41 min), with no other run on the machine. It laid out both revisions from
synthesis, ran their ECOs, the short-edge gap check of each level, the whole
sign-off of the four names with the locked limits compared, flat timing,
block figures, the chain flush, both revisions' reset runs and four-state
runs. All 30 steps passed. The summary is copied to
``doc/reports/make_signoff_1.6.txt``. ``make handoff-all THREADS=8`` then
built the hand-off views of both revisions in the same build folder
(15:46 to 15:49): 34 views each, and the top abstract check passed for both.
Their manifests name ``66322aa`` "with uncommitted changes": the run's
pictures and the report excerpts that the figure commands (``make
part-classes``, ``top-cells``, ``top-margins``, ``part-excerpts``,
``top-excerpts``) wrote into ``doc/`` before it.

The fault
---------

The kit's design rule manual (section 3.12; M1's rules hold for M2 and M3)
asks 25 nm between an edge of 36 nm or less and a longer edge (S.2), 27 nm
between two edges of 24 to 36 nm (S.3), 31 nm between two edges under 24 nm
(S.4) and 31 nm between an edge of 24 to 36 nm and one under 24 nm (S.5).
Release 1.5's gap check counted the S.2 class of a 24 to 36 nm edge without
failing it, held S.5 to 25 nm and took a 24 nm edge as a line end.

- The check held to the manual (``3fc6bf5``), on release 1.5's four GDS
  files (``make signoff`` on ``3144bcf``): it fails on one class alone, M3
  ``mid_side``, 1,030 (base) and 1,075 (final) in a partition and 10,088
  and 10,454 in the tops, every one 21 nm; every other class of M1, M2 and
  M3 is 0. Each is the 34 nm end of a power-grid via pad on M3 (90 x 34 nm,
  on the grid's M2 to M5 stacks) with an M3 wire on the next track, as at
  (119.044, 86.400) um in the base partition: pad from x = 119.055 um,
  wire to x = 119.034 um.
- Release 1.5's check (``3144bcf``) on the three new bad cases of ``make
  gaps-test``: each passes (mid to side at 21 nm counted, not failed; end
  to mid at 28 nm and a 24 nm edge 26 nm from a 30 nm one not counted).
  The new check fails each with its class.
- ``signoff run signoff/pob_part.toml --only drc`` (sign-off 1.6d) on
  release 1.5's base partition passed: 0 violations, the deck on 36 of the
  die's 180 windows, 13,047 markers in 8 rules that stock blocks break too,
  not judged (198.6 s). Taking each window as the extent of its GDS's V1
  shapes, about 480 of the 1,030 gaps lie inside the windows read. The
  deck's rule ``M3.S.2`` drops every marker that touches an edge of 36 nm or
  more, so it cannot see a gap whose longer edge is a wire's side. The
  ``tool:`` row in ``signoff/pending`` stays.

The mend
--------

The technology LEF's end-of-line rule on M3 (``SPACING 0.018 ENDOFLINE
0.025 WITHIN 0.0125 ENDTOEND 0.031 PARALLELEDGE ...``) takes only an edge
under 25 nm as a line end. Every stage now reads a run-time copy with a
second rule, ``SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0125 ENDTOEND 0.031``
(``46ccf40``). The router's report of the LEF's rules lists it as held by
the router and by pdngen.

- ``read_db`` replaces the technology read before it, so a rule given at
  the route stage alone did nothing: release 1.5's base partition routed
  from its ``cts.odb`` with it still had its 1,030 gaps. The rule enters
  at the floorplan, and every stage reruns.
- The same rule on M2 made the floorplan move every M2 track up by 7 nm
  (``IFP-9101``), so M2 keeps the kit's rule. With the M3 rule alone the
  base partition's floorplan DEF is that of release 1.5 but for its header,
  and so is its placement.
- Release 1.5's base partition routed from its clock-tree DEF with the
  rule: 0 routing violations, and the gap check passed with every count 0;
  setup at SS +53.6 ps and hold at FF +4.4 ps at the route stage.

Runs on the way
---------------

- ``make signoff`` on ``46ccf40``, clean clone, from 11:28; stopped at 12:13.
  Both partitions passed their whole runs (SIGNOFF PASS, 28 and 29 checks,
  the figures below) and all four gap steps passed with every count 0. The
  final top's parasitics run failed the electrical check: ``port_buffers``,
  ``rst_n`` met the two reset synchronisers' first flops with no buffer
  between. The top's placement read the new partitions' views, and its
  last setup repair removed the port's buffer (``RSZ-0059``); release 1.5's
  final top had kept a rebuffered BUFx2 there, and the base top keeps an
  inverter. Mend: ``pob_keep_port_buffers`` (``bf52947``). On ``46ccf40``'s
  final top from its floorplan, with the mend: one buffer put back, kept
  through the clock tree and route stages; route 0 violations, setup at SS
  +43.1 ps and hold at FF +16.2 ps at the route stage. That run's base
  top's whole sign-off was left running beside the next run, and was
  stopped before it reported, once the out-of-memory kill below was seen.
- ``make signoff`` on ``bf52947``, clean clone, from 12:13 to 14:03: 28 of
  30 steps passed, SIGNOFF PASS at pob_part-base (28 checks),
  pob_part-final (29) and pob_top-base (29). The final top's whole run was
  killed by the machine's out-of-memory killer at its coverage check, with
  three top sign-off runs at once on the machine (the 46ccf40 run's base
  top among them), and ``final-block-figures`` failed for want of its
  report. The final top's whole run, started again alone in the same
  build folder, failed the clocks check: clock slew at TT 82.5 ps against
  60 ps at the 16 registers of cluster ``c10`` (``u_asg.ann_vld[4:7]``,
  ``u_hoo.gnt_vld``, ``u_hoo.cand_seq_q``, ``u_st_ann`` and two ``g_st``
  configuration registers, at the north centre); the other 23 checks that
  had reported passed, and the run was stopped at 14:05, before drc,
  mutants, IR drop and routing had reported, to leave the memory to the
  next run. The tree builder had built no tree under that cluster's
  root, and the feed buffer on the spine, at y = 7.8 um, drove the
  registers over some 110 um. Mend: the root of such a cluster stays under
  the feed (``66322aa``). On ``bf52947``'s final top placement: one root
  kept, c10.

The release run
---------------

Both levels are laid out anew (sha256 of ``final.def``: partition base
``f9f3003d...``, final ``100d225e...``; top base ``fc1fd012...``, final
``c28c84d3...``). The partitions' layouts equal those of the runs on
``46ccf40`` and ``bf52947``. Each top kept one cluster root under its feed
(``cluster_roots_kept 1``), and the final top's placement gave ``rst_n``
its buffer back (``port_buffers_put_back 1``); all four routes ended with 0
violations.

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

==========================  ==========  ==========  ==========  ==========
figure                      part base   part final  top base    top final
==========================  ==========  ==========  ==========  ==========
checks passed               28          29          29          30
setup at SS, ps             +54.1       +35.5       +56.1       +98.0
hold at FF, ps              +5.9        +7.3        +15.1       +13.3
hold at SS, ps              +29.5       +23.0       +43.1       +36.2
clock skew, ps              17.6        17.3        58.7        66.0
port skew, ps               8.9         9.5         16.4        26.0
static IR drop              0.354%      0.330%      0.801%      0.823%
power at TT, mW             28.0        28.7        230.6       236.6
utilization                 56.3%       57.7%       77.1%       77.0%
placed cells                19,663      21,505      39,397      38,479
drc windows read            36 of 180   36 of 180   366 of      366 of
                                                    1,830       1,830
==========================  ==========  ==========  ==========  ==========

The base top's worst setup path at SS runs from ``u_part0``'s credit output
to the port ``gc0_crd[0]`` (+56.1 ps; release 1.5: +107.7 ps from
``asg_cl[0]``), the final's from the port ``ras_rdy`` to
``u_merge.drn_stop[2]`` (+98.0 ps; release 1.5: +75.3 ps). The tops carry
8,501 (base) and 7,631 (final) hold cells, against 6,995 and 8,147 in
release 1.5.

Short-edge gaps
---------------

Every count of every class on M1, M2 and M3 is 0 at both levels of both
revisions (``doc/reports/pob_part/gaps*.txt``,
``doc/reports/pob_top/gaps*.txt``).

Flat timing and the clock
-------------------------

``make top-flat`` on the whole runs' parasitics, both modes:

==========================================  ==============  ==============
figure                                      base            final
==========================================  ==============  ==============
setup at SS, ps                             +47.0           +84.2
hold at SS / FF, ps                         +29.5 / +8.5    +22.9 / +7.3
spread at SS / FF, ps                       55.4 / 58.6     49.0 / 66.0
insertion to a partition pin, ps            236.9           237.3
insertion from a pin to its latest flop     182.7           185.3
insertion to the latest register, ps        439.8           440.9
shift-mode setup at SS, ps                  +248.6          +206.8
==========================================  ==============  ==============

``make part-classes`` on the whole runs' parasitics gives the partitions'
insertion at SS as 170.3 to 187.9 ps (base) and 172.8 to 190.1 ps (final).

Block figures: IR drop sum 1.156% (base) and 1.152% (final), block SLVT
share 4.71% and 5.51% (the tops' 7.35% and 7.65%).

DR-8 (``make part-dr8``) reads as in release 1.5: the final's east channel
mouth at its capacity (10 of 10 tracks).
