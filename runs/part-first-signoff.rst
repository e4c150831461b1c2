First sign-off of pob_part
==========================

The partition at NB = 48 was routed, repaired and written out by the flow
of commit ``f767596``: 141.696 x 114.48 um, 15,825 cells at synthesis and
21,158 placed. Its sign-off took five runs, and the last one gave SIGNOFF
PASS with 29 checks.

Cause and fix
-------------

The first sign-off timing run on the routed layout missed setup at SS by
4.7 ps on 56 endpoints, the worst from ``gc_data[251]`` into the ingress
registers. Hold repair in the route stage had padded paths on estimated
wires, and on the routed wires hold at FF had more slack than that repair
saw. Each padding buffer costs about three times its FF delay at SS. The
ECO stage (``make part-eco``) reads sign-off's parasitics, takes a padding
buffer off each setup path under 8 ps at SS that keeps its hold, and
repairs again. On this layout it took 90 buffers
off and routed 90 nets again with no violation. Setup went to +3.2 ps and
hold at FF stayed at +7.3 ps.

The first whole run then failed every layout check on the pending list
alone. ``signoff/pending`` still held 22 rows written before the layout
existed, and sign-off fails a row under which nothing fails. The rows went
(commit ``f767596``). The next run, with ``--record``, wrote
``runs/signoff.csv`` and failed only on the stale row for the record
itself, which went too (commit ``0853c94``). The run after that passed
(commit ``e71559e``).

Reports
-------

``build/so/pob_part_timing.log``, before the ECO::

    fail setup/func/SS: -0.00472 ns (at least 0), gc_data[251] to u_ingress.i0_data[251]$_DFF_P_/D; 56 of 11818 endpoints miss, by 0.06459 ns in all [open: no routed layout yet: timing reads the routed database]

``build/so/pob_part_timing2.log``, after the ECO::

    figures: period_ns=1.111 setup_slack_ns=0.003206 hold_slack_ns=0.007331

``build/so/pob_part_full.log``::

    FAIL  routing      6 of 7 items passed, 272 s
            fail pending/*: nothing fails under the pending row pob_part:routing: remove the row
    SIGNOFF FAIL pob_part-base (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: record; not applicable: frozen, rebuilt, levels, goals, faults

``build/so_part_rec.log``::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pob_part:record: remove the row

``build/so_part_pass.log``::

    SIGNOFF PASS pob_part-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

===========================  ==============  ========  ========  ==========================
run                          verdict         setup SS  hold FF   what failed
===========================  ==============  ========  ========  ==========================
``pob_part_timing``          FAIL            -4.7 ps   +7.3 ps   setup, 56 endpoints
``pob_part_timing2``         FAIL            +3.2 ps   +7.3 ps   3 stale pending rows
``pob_part_full``            FAIL, 6 passed  +3.2 ps   +7.3 ps   22 stale rows, record open
``pob_part_rec``             FAIL, 27        +3.2 ps   +7.3 ps   stale record row
``pob_part-base``            PASS, 29        +3.2 ps   +7.3 ps
===========================  ==============  ========  ========  ==========================

The first two runs were ``--only slack,electrical,clocks``. Setup total
negative slack before the ECO was 64.6 ps. The ECO's padding threshold was
later raised from 8 to 16 ps (``doc/flow.rst``, ECO).

Failed or unchecked
-------------------

Each passing run carries sign-off's notes on what it left out:

- antenna is N/A, because the kit has no antenna rules.
- drc ran on 36 of the die's 180 windows, and 13,386 markers in 9 rules that
  stock blocks break too were not judged.
- lvs extracted no device (asap7 has no LVS deck) and took the SRAMs as
  their LEF pins.
- Paths that touch ``fakeram_256x128`` are estimates, since its timing view
  is typical only, and so are its power and the IR drop.
- equiv and rtl compared with ``scan_en`` = 0 only, leaving out the four
  ``scan_out`` outputs.
- Mutant survivor 16 (``pob_alloc``) was left standing. Its proof in words
  came later, in the review table, and is not a machine proof.
