pob_top-eco1: the reset fix as an ECO on the final top
======================================================

At the top the reset fix clears ``asg_rdy`` and ``ras_vld`` from the
reset synchronizer's output (``rs_c[1]``), one edge ahead of the core
reset, and turns the register port's toggle handshake into a four-phase
level handshake (``busy`` the request, ``req_seen`` the acknowledge, whose
synchronizers have no reset). The change went into the final top's
signed-off database by the ECO stage (doc/flow.rst, section Functional
ECO), with the eco1 partition's views and GDS::

  make VARIANT=eco1 top-synth top-eco-eq
  make VARIANT=eco1 top-eco-cones
  signoff run signoff/pob_top.toml -D variant=eco1 -j 6 --record --out build/signoff/pob_top-eco1

The eco1 top netlist (17,156 cells, 8,515 registers) is proved equal to
the patched RTL with ``scan_en`` at 0. The equivalence checker lists 86
changed points against the final's netlist: ``asg_rdy``, ``ras_vld``,
``busy``, ``req_s1``, ``req_s2``, ``ack_s1``, ``ack_s2``, ``reg_ack``, the
75 registers that the register port writes (``cfg_en``, 56 ``cfg_rsv``,
16 ``err_part``, ``err_seq_gap``) and the enables of ``u_cg_cfg``,
``u_cg_f``, ``u_cg_r`` and ``u_cg_hold``. ``req_tgl``, ``ack_tgl`` and
``ack_seen`` are removed and leave their scan chains.

Cause and fix
-------------

The first stage copied every changed point's whole cone from the eco1
netlist. ``asg_rdy``'s cone is 18 gates deep, and its unsized copy missed
setup by 470.2 ps at SS in the flow's view after the route. With cone nets
reused from the layout by their signatures (values under 1,024 patterns
and support) the stage added 38 gates and the flow read +2.2 ps, but the
first whole run failed equiv::

  FAIL  equiv        5 of 6 items passed, 1166 s
          fail registers: 17 of 8515 registers' next states differ from the synthesised netlist: u_regs.err_part[0], u_regs.err_part[10], ...

An old net behind the register port's write decode had agreed with the new
one on every pattern, because the decode is a rare event and the access
condition in front of it changed (``req_s2 ^ req_seen`` became
``req_s2 && !req_seen``). A net behind a rare net is now reused only where
every net behind that rare net has a counterpart in the layout. Requiring
counterparts behind every net instead left ``asg_rdy`` at -21.8 ps, and
this rule leaves the partition's ECO as it was.

The next run failed frozen on placement: the repair on the routed wires
had resized 34 drivers of reused nets and shifted 194 unchanged cells by at
most 0.54 um (one to ten sites) around them, and the except list named
resized cells that had not moved::

  FAIL  frozen       5 of 7 items passed, 526 s
          fail placement: 194 changes: _19603_ (was 578.34 144.18 R0, is 578.394 144.18 R0), ...
          fail listed: 16 frozen.except names that match no change: _21488_, _21489_, ...

The stage now lists removed and moved cells and added flops, which is what
``placement`` and ``clock_tree`` count; ``--only frozen`` on the same
layout then passed (7 of 7, 525 listed). The shifts stay: locking the
unchanged cells around the routed repair as well would avoid them, and is
left for the next ECO.

Figures
-------

======================  ================  ================
figure                  final             eco1
======================  ================  ================
setup at SS, OCV        +10.2 ps          +11.9 ps
hold at FF              +11.5 ps          +11.5 ps
setup, flow's view      +0.7 ps           +1.7 ps
cells added / removed   (none)            378 / 313
cells resized / moved   (none)            34 / 212
nets rerouted           (none)            1,392
======================  ================  ================

Sign-off figures of the final are those of ``make signoff`` on
``7cf03fa``; eco1's slacks come from the whole run's timing reports
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``) and the cell
and net counts from the frozen check. Of the 378 added cells 251 are gates
of the changed cones and 127 are repair buffers. The clock tree is the
final's, with three sinks fewer.

At the time of this record the whole run had passed lock, size,
structure, design, equiv, rtl, crossings, bench, placement, coverage,
gatesim, lvs, parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc, grid, macros, power, routing and ir, and failed frozen
on the except list above. drc had checked 168 of the 366 windows, and
mutants, goals and levels were still running. Flat timing (``make
top-flat``) was not run.

Second whole run
----------------

With the corrected except list the whole run was made again on the same
layout, from a checkout of ``3b3ac89``, with 14 slots on an otherwise quiet
machine (70 minutes, drc 3,507 s)::

  signoff run signoff/pob_top.toml -D variant=eco1 -j 14 --record --out build/signoff/pob_top-eco1-2

  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed, 3507 s
  PASS  sdc          21 of 21 items passed, 3755 s
  SIGNOFF PASS pob_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +11.9 ps at SS and hold +11.5 ps at FF and +29.5 ps at SS; the
top's IR drop is 0.837% and its power 240.5 mW at TT, as the final's.
``make block-figures`` on this run's and ``pob_part-eco1``'s reports
passed with an IR sum of 1.186% and a block SLVT share of 3.98%
(part 3.81%, top 4.61%). The run wrote its row of ``runs/signoff.csv``.
