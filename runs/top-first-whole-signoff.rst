First whole sign-off of pob_top
===============================

The top was signed off on the layout of commit ``93e0119``: 1,218.672 x
144.72 um with a 25.92 um south band, port buffers on every port, the
notched abstract and an ECO from sign-off's parasitics. The run gave SIGNOFF
FAIL with 27 checks passed. Routing failed on 125 faults against the
partition's abstract, and the goals on the top's IR drop.

Cause and fix
-------------

An earlier whole run on the layout of commit ``be898f8``
(``build/so/pob_top_full``) was stopped during drc and gave no verdict. What
it reached showed four faults. The first was mended at once, and the other
three stood as pending rows (commit ``085bda4``) until their fixes:

- Every gate-level run failed on an assertion inside a partition
  (``a_alloc_has_block``, ``a_ou_forms``). In the top's gate-level runs the
  partitions run as RTL from a random start, and their one-bit arming flop
  came up set before reset had acted. The assertions are now armed by a
  16-bit reset pattern (commit ``7e61376``). The synthesized netlist kept
  its hash.
- 2,220 ports had no buffer (``top-port-buffers.rst``).
- One lvs short ran into ``u_part2`` under the first copy of the abstract
  (``top-notched-abstract.rst``).
- Hold at FF missed by 11.6 ps on 15 drain-bus endpoints, and 8 hold-cell
  pins had slew up to 0.44 ns against 0.32 ns. The ECO stage had not run.

On the ``93e0119`` layout a timing run (``--only slack,electrical``, into
``build/so/pob_top_timing``) read hold at FF -8.2 ps on 7 drain-bus
endpoints and slew and capacitance misses at the merge's inputs and on hold
cells. ``make top-eco`` repaired on that run's parasitics: 1,388 cells added,
2,032 nets routed again, no router violation. The whole run followed, with
``--record``.

Reports
-------

``build/so/pob_top_full.log``, the stopped run::

    FAIL  gatesim      0 of 18 items passed, 512 s
    OPEN  slack        34 of 36 items passed, 1281 s
            fail hold/func/FF: -0.011552 ns (at least 0), u_part1/drn_data[172] to u_merge.g_mi[1].q[172]$_DFF_P_/D; 15 of 19750 endpoints miss, by 0.0756 ns in all [open: no routed layout yet: timing reads the routed database]

``build/so/pob_top_timing/report.json``, before the ECO::

    hold/func/FF  -0.008173 ns (at least 0), u_part6/drn_data[117] to u_merge.g_mi[6].q[117]$_DFF_P_/D; 7 of 19750 endpoints miss, by 0.02912 ns in all

``build/pob_top/base/reports/eco_summary.txt``::

    eco_nets_rerouted 2032
    route_violations 0
    eco_ss_setup_wns_ps 17.8
    eco_ff_hold_wns_ps 16.6

``build/so/pob_top_whole.log``, the whole run::

    FAIL  goals        2 of 3 items passed, 0 s
            fail ir_drop_pct: 1.2371 (at most 1)
    SIGNOFF FAIL pob_top-base (not signed off): 27 passed; failed: routing, goals; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

============  ==================================  =================================
check         ``pob_top_full`` (be898f8)          ``pob_top-base`` (93e0119)
============  ==================================  =================================
gatesim       0 of 18 passed                      20 of 20 passed
electrical    6 of 13, open                       13 of 13 passed
slack         34 of 36, hold FF -11.6 ps          36 of 36, setup SS +21.8 ps,
                                                  hold FF +16.4 ps
lvs           6 of 7, 1 short                     7 of 7 passed
ir            VDD 1.18%, no goal yet              VSS 1.237%, VDD 1.12%
drc           no verdict                          3 of 3 passed
routing       no verdict                          5 of 9, 125 faults
goals         no verdict                          2 of 3, IR drop over 1.0%
verdict       none, run stopped                   SIGNOFF FAIL, 27 passed
============  ==================================  =================================

Both items that fail stand in ``signoff/pending`` with their reasons.

Failed or unchecked
-------------------

- routing and goals fail, as above. The IR goal fails on the VSS drop,
  while the pending row and the README speak of VDD.
- Slack is timed on the partition's Liberty views, not flat. Flat timing
  over both levels misses (``top-flat-timing.rst``).
- drc ran on 366 of the die's 1,830 windows, and 210,651 markers in 12 rules
  that stock blocks break too were not judged.
- lvs traced the top's wiring to the partitions' pins and did not look
  inside ``pob_part``. asap7 has no LVS deck, so no device was extracted.
- antenna is N/A (no rules in the kit). record is N/A, because the run
  wrote ``runs/signoff.csv`` instead of comparing with it.
- Power counts each partition at the 28.12 mW of its own run, and the SRAM
  figures are estimates.
