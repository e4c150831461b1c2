eco1: flat timing and chain flush
=================================

Both checks ran on the eco1 layouts of the ECO stage (``make VARIANT=eco1
part-eco-cones top-eco-cones``, the partition's DEF and GDS equal to those
of its whole run ``pob_part-eco1``), from a clone of ``ae32b3b``.

Flat timing
-----------

::

  make VARIANT=eco1 THREADS=4 top-flat TOP_SO=build/signoff/pob_top-eco1 PART_SO=build/signoff/pob_part-eco1

The top's parasitics were those that the whole run ``pob_top-eco1`` had
extracted, read while that run was still in its drc. Both modes met setup,
hold and the 100 ps spread, and missed the insertion budgets exactly as the
final revision does, since the ECO keeps both clock trees:

==============================  ==========  ==========
figure (func, ps)               final       eco1
==============================  ==========  ==========
setup at SS                     +17.5       +19.8
hold at FF / SS                 +8.0 /      +8.0 /
                                +28.3       +28.3
spread at SS / FF               80.1 /      80.0 /
                                97.7        97.8
insertion to a partition pin    380.3       380.4
insertion to any register       625.9       625.8
==============================  ==========  ==========

The final's figures are those of ``make signoff`` on ``7cf03fa``. The step
fails on the two insertion budgets (``signoff/pending``), as the final's
does.

Chain flush
-----------

::

  make VARIANT=eco1 scan-flush

The ECO stage removed three registers of the register port (``req_tgl``,
``ack_seen`` and ``ack_tgl``) and spliced them out of their chains. An ECO
revision's chain report is the final revision's traced chains less those
registers (``flow/common/eco_chains.tcl``), here chain 32 at 1,204 flops
and chain 39 at 81. The trace and the flush passed at both levels (4 of 4),
every chain with no mismatch::

  CHAIN 32 length 1204 (flow 1204) parity 1 (netlist 1) mismatches 0
  CHAIN 39 length 81 (flow 81) parity 1 (netlist 1) mismatches 0
  FLUSH chains 40 cycles 5784 shift_period_ns 10
  scan-flush: 4 passed, 0 failed

The first attempt, before the chain report of the ECO existed, failed on the
missing report of both levels, as it must. ``eco_chains.tcl`` stops on a
removed register that no chain holds and on an added register, and was run
on both inputs once to see each fail.
