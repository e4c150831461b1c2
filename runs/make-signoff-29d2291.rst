Make signoff on 29d2291, release 1.4
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``29d2291`` with an empty build folder, on 15 cores, from 22:04 to
23:43 UTC on 2026-12-26 (1 h 39 min). It laid out both revisions anew from
synthesis with the grant mend (``pob_drain``: a batch that is done clears the
held grant, also one that came in that cycle) and the final partition's
placement aimed at routes, ran their ECOs, the whole sign-off of the four
names with the locked limits compared, flat timing, block figures, the chain
flush, both revisions' reset runs and four-state runs. Every step passed.
The summary is copied to ``doc/reports/make_signoff_1.4.txt``. ``make
handoff-all THREADS=8`` then built the hand-off views of both revisions in
the same build folder (23:47 to 23:49): 34 views each, and the top abstract
check passed for both. Their manifests name ``29d2291`` "with uncommitted
changes": the run's pictures and the report excerpts that the figure
commands (``make part-classes``, ``top-cells``, ``top-margins``,
``part-excerpts``, ``top-excerpts``) wrote into ``doc/`` before it.

Two earlier runs led to it.

- ``fe0e956`` (the mend alone, from 19:56): the final partition's build
  stopped at the DR-8 check. Its global route put one gcell edge over
  capacity in the east SRAM channel (capacity 10, usage 11, at x 71.8 um,
  y 84.0 um), the mouth that ``floorplan_final.tcl`` had cleared by its
  band of 16 um at 10%. The run was stopped once the cause was read; its
  base steps had passed up to the top's build.

  That gcell row is cut by the top edge of ``u_b1_hi``, and the rows above
  it carry 15 to 20 eastward routes each over that macro up to about
  100 um: the hi channel's read data to the drain and, in the final, the
  write data to the bypass register in the east column (``groute.segs``,
  routes across x = 72.39 um and x = 80 um). A band of 20 um at 5% put 205
  edges into that channel, and more rounds of the global router changed
  nothing. Routability-driven placement at a target of 0.8 cleared both
  channels, but raised the final's clock insertion estimate at CTS to
  201.7 ps at SS; at 0.9 both channels are clear, with the mouth's row at
  its capacity of 10, and the estimate stays at 197.3 ps. The same option
  took the base's global-route setup from +62.4 to +26.2 ps, so the base
  places for timing alone (``a1d56e6``).

- ``a1d56e6`` (20:19 to 22:00): 24 of 26 steps passed. Both tops' whole
  runs failed gatesim, and only gatesim::

    fail synth/test=workload: fails from ones: %Error: pob_drain.sv:247: Assertion failed in
      pob_top_tb.dut.u_u_part7.u_drain.a_one_grant: pob_drain: a grant came while an earlier one is still held

  The assertion ``a_one_grant`` of the mend's first commit fired about
  3 ns into the runs from all ones (both tops) and from seed 2 (final), in
  the partitions' RTL: from such a state a partition sees one cycle of
  reset, which loads the assertions' ``chk_q`` pattern, and then grants
  from the top's registers before the top's reset reaches them. ``29d2291``
  takes the assertion out; the partitions' synthesized netlists are byte
  for byte those of ``a1d56e6``, and so are all four layouts of this run
  (sha256 of ``final.def``: partition base ``887b5615...``, final
  ``7b569587...``; top base ``6270ab01...``, final ``bc974a36...``).

=========================  ==========================  ==========================
step                       base                        final
=========================  ==========================  ==========================
partition whole sign-off   SIGNOFF PASS, 28 checks       SIGNOFF PASS, 29 checks
top whole sign-off         SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks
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
setup at SS, ps             +53.5       +35.9       +79.0       +4.7
hold at FF, ps              +5.5        +7.4        +12.2       +16.3
hold at SS, ps              +29.5       +23.2       +42.9       +46.7
clock skew, ps              17.2        17.1        46.9        75.5
port skew, ps               8.8         9.4         17.1        43.1
static IR drop              0.353%      0.327%      0.801%      0.823%
power at TT, mW             28.0        28.7        230.9       236.7
utilization                 56.3%       57.7%       77.1%       77.1%
placed cells                19,661      21,511      38,930      39,289
==========================  ==========  ==========  ==========  ==========

The final top's worst setup path at SS runs from ``u_part6``'s ``gc_crd[0]``
to the top's port ``gc6_crd[0]`` through its port buffer and five hold
cells (342 ps) that the top's hold repair put on that path, and meets by
4.7 ps; release
1.3's final top had +92.5 ps. The tops carry 7,899 (base) and 8,198 (final)
hold cells, against 7,610 and 8,037 in release 1.3.

Flat timing and the clock
-------------------------

``make top-flat`` on the whole runs' parasitics, both modes:

==========================================  ==============  ==============
figure                                      base            final
==========================================  ==============  ==============
setup at SS, ps                             +86.2           +20.7
hold at SS / FF, ps                         +29.5 / +8.5    +23.2 / +7.4
spread at SS / FF, ps                       52.7 / 43.6     60.6 / 75.5
insertion to a partition pin, ps            236.1           238.2
insertion from a pin to its latest flop     182.0           185.6
insertion to the latest register, ps        436.4           439.2
shift-mode setup at SS, ps                  +251.8          +215.6
==========================================  ==============  ==============

Release 1.3 read 58.4/51.7 ps (base) and 52.3/55.1 ps (final) of spread.
The final's FF spread rises to 75.5 ps, within the 100 ps: the top's ECO
planned 60.6/75.3 ps for it (47.8/47.6 ps for the base), with the latest
register at 438.9 ps (436.3 ps). ``make part-classes`` on the whole runs'
parasitics gives the partitions' insertion at SS as 170.0 to 187.2 ps
(base) and 173.0 to 190.2 ps (final).

Block figures: IR drop sum 1.155% (base) and 1.150% (final), block SLVT
share 4.72% and 5.53%.

DR-8 (``make part-dr8``): base 0 edges over capacity in either channel, 3
elsewhere; final 0 in either channel, 17 elsewhere, with the east channel's
mouth at its capacity (10 of 10 tracks). Edge counts here and in
``runs.csv`` are against the router's adjusted capacity (a layer
adjustment of 0.25), as the DR-8 check reads them.
