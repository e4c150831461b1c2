Reset runs on the final revision
================================

The five reset runs of the top testbench were run on the final revision as
released: ``rtl/`` with ``eco/cut_through.patch``, which have not changed
since ``7cf03fa``. The reset scripts took ``REV=final`` for this run, which
reads ``designs/pob_top-final.json`` and passes ``+rev=final`` to the bench
as its bench list does. The scripts were those of the commit that adds this
record, on ``5d86656``::

  make reset-tests REV=final
  make reset-faults REV=final

Each run is built once in Verilator from a start of zeros and compiled
again by the simulator from X. ``reset_min`` also runs from three random
start states in Verilator, built a second time without the RTL's
assertions. Those three runs finished after the record was first committed,
and passed.

Results
-------

=================  ============  =========================================
run                base          final
=================  ============  =========================================
``reset_first``    pass          pass in both simulators
``reset_min``      pass          pass in both simulators and from the
                                 three random starts; 48 resets stepped
                                 through a write
``reset_core``     fail          fail in both simulators, cycle 693
``reset_reg``      fail          fail in both simulators, cycle 678
``reset_ports``    fail          fail in both simulators, cycle 437 (438
                                 in the simulator)
=================  ============  =========================================

The three failing runs stop at their first failure, on the same check and
cycle as the base::

  reset_core:  BENCH FAIL: general credit to cluster 0 while CTRL.en is 0 (test reset_core, cycle 693, 770060)
  reset_reg:   BENCH FAIL: reg_ack rose with reg_req low (test reset_reg, cycle 678, 787870)
  reset_ports: BENCH FAIL: asg_rdy is 1 at reset edge 1 of the core (test reset_ports, cycle 437, 486500)

Cause
-----

The cut-through patch changes only the ID in ``pob_regs`` and does not touch
``pob_asg``, ``pob_merge`` or the credit output of ``pob_credit``, so the
final revision keeps the base's reset faults. In ``reset_core`` the core's
reset clears the clk side's request toggle copies while the stopped
``reg_clk`` side keeps its toggle at 1, so the core repeats the last access,
the write of ``CTRL.en``, and credits flow with ``CTRL.en`` cleared. In
``reset_reg`` the register side's reset clears its acknowledge toggle copies
while the stopped core keeps its toggle, so ``reg_ack`` rises with no
request. In ``reset_ports`` ``asg_rdy`` still holds the value loaded on the
edge before the core's first reset edge.

The fix is the eco1 revision (``eco/reset.patch``). The base and the final
revision keep these misses (``tests/misses.txt``, ``reset_faults``).

The Verilator build of the top bench took 2,366 s, almost all of it in one
C++ compile of the bench at ``-Os``, and each group built it once with
assertions and the pass group once more without. The reset script has since
built the bench at ``-O0``, in about 3 minutes.
