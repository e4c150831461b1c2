Make signoff on 7cf03fa, release 1.0
====================================

``make signoff SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8`` ran on a clean
clone of ``7cf03fa`` with an empty build folder, on 15 cores, from 09:43 to
13:12 UTC on 2026-12-25 (3 h 29 min). It built both revisions at both levels
to GDS with their ECOs, ran the whole sign-off of each of the four names with
the locked limits compared, then flat timing, block figures, the chain flush
and the four-state runs. The summary (``build/make-signoff/summary.txt``,
copied to ``doc/reports/make_signoff.txt``) ends::

  make signoff: 21 passed, 2 failed (logs in build/make-signoff)

==========================  ==========================  ==========================
step                        base                        final
==========================  ==========================  ==========================
partition whole sign-off    SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
top whole sign-off          SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
flat timing                 insertion missed            insertion missed
block figures               PASS                        PASS
chain flush                 4 passed                    4 passed
four-state runs             PASS                        (one step for both)
==========================  ==========================  ==========================

Every name passed in this one run: this is release 1.0. The two failed
steps are the project's flat timing, which meets setup, hold and the spread
at SS and FF in both modes and misses only the insertion budget to the
partition clock pins (374.4 ps base, 380.3 ps final, against 250 ps), listed
in ``signoff/pending``.

Layouts
-------

The run rebuilt the layouts that had been signed off one by one before, byte
for byte: the sha256 of ``final.def`` after each ECO is that of the earlier
layouts (partition ``035544a8...`` base and ``3d3f9bd8...`` final, top
``bdd6c64e...`` base and ``6c05af5e...`` final), and the final top's
floorplan, placement and clock-stage DEFs are those of its rebuild on
``b21441e``. The final top's ECO stage ran the leaf bypass (2 registers
moved, 1 leaf buffer removed; after it setup +0.7 ps and hold +11.7 ps at
FF on the flow's timer) and wrote the layout picture again; the picture of
the bypassed layout replaces the one from before the bypass.

Whole runs
----------

==========================  ==========  ==========  ==========  ==========
figure                      part base   part final  top base    top final
==========================  ==========  ==========  ==========  ==========
checks passed               28          29          29          30
setup at SS, ps             +59.0       +55.9       +33.4       +10.2
hold at FF, ps              +6.3        +5.0        +15.1       +11.5
hold at SS, ps              +23.5       +28.3       +41.5       +29.5
clock skew, ps              19.9        17.4        90.8        85.3
port skew, ps               10.8        9.4         50.6        33.8
static IR drop              0.321%      0.349%      0.814%      0.837%
power at TT, mW             28.4        29.2        234.1       240.5
utilization                 56.2%       57.7%       77.4%       77.4%
placed cells                19,327      20,993      45,727      44,923
drc, s                      --          --          7,815       7,676
==========================  ==========  ==========  ==========  ==========

The top's placed cells here are sign-off's count, without taps; with taps
they are 56,303 and 55,499 (``make top-cells``). The top's drc over its 366
windows is the longest check: the two top runs ran side by side at seven
cores each, from about 10:32 and 10:59, and ended at 12:42 and 13:07.

Project scripts
---------------

- Flat timing (``make top-flat`` on the whole runs' parasitics): base setup
  +59.0 ps at SS, hold +27.6 ps at SS and +7.4 ps at FF, spread 90.7 and
  85.3 ps at SS and FF; final +17.5, +28.3 and +8.0 ps, spread 80.1 and
  97.7 ps; in shift mode setup +143.5 and +56.6 ps. Insertion to a
  partition clock pin 374.4 and 380.3 ps at SS: missed. The latest register
  at SS arrives at 604.7 ps (base) and 625.9 ps (final) after the clk pin;
  this run's flat script did not yet check the 450 ps budget for it, which
  ``bc75d9b`` added, so that miss is read from the run's summaries and is
  listed in ``signoff/pending`` as well.
- Block figures: IR drop sum 1.135% (base) and 1.185% (final) per rail,
  block SLVT share 4.22% and 3.97%. This run's script reported the final
  levels' layouts as not signed off, because it matched the first
  ``final.def`` in a final report's inputs, which is the base's layout read
  by the frozen table; ``55c5412`` matches the level's own path, and on
  these reports gives ``yes`` at both levels of both revisions.
- Chain flush: 4 passed at each revision; four-state runs: no unknown control
  output after reset at either level.

Hand-off views
--------------

After the run, ``make handoff VARIANT=base THREADS=8`` and then ``VARIANT=final``
in the same clone built the hand-off views from the run's layouts and whole
runs, without rebuilding a stage: 34 views each (database, DEF, GDS, netlist,
LEF, Liberty and SPEF at SS, TT and FF, SDC for func and shift at each
corner), in about 11 and 5 minutes. The parasitics are those of the whole
runs; the top's abstract check passes (2,654 signal pin shapes open from the
edge in both revisions). The manifests name ``7cf03fa`` "with uncommitted
changes": the ECO stage had rewritten the final top's picture in the clone.
