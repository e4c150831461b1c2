eco1: reset runs, benches and sign-off function checks
======================================================

The eco1 revision is the final revision with ``eco/reset.patch``
(``make rtl-eco1``), committed in ``a42892e``. These runs judge its RTL
before the layout ECO. The reset and four-state scripts are those of the
commit that adds this record.

Cause and fix
-------------

The base and final revisions fail three reset runs
(``runs/reset-final.rst``). The patch clears ``asg_rdy`` and ``ras_vld``
also from ``rs_c[1]`` and the partition's credit flops also from its
``rst_n`` input, each one station ahead of the reset that clears them
today, so the three ports read 0 from the first reset edge of the logic
behind them and rise on the same edge as before. The register port's
toggles become a four-phase level handshake, whose synchroniser flops have
no reset and so keep following the other domain through a reset of their
own (project specification, section Reset).

Results
-------

=====================================================  ===========================  ===========================
run                                                    final                        eco1
=====================================================  ===========================  ===========================
``make reset-tests REV=...``                           7 of 7 pass                  7 of 7 pass
``make reset-faults REV=...``                          6 of 6 fail                  6 of 6 pass
top bench list in the simulator (11 runs)              not run here                 11 of 11 pass
partition bench list in the simulator (12 runs)        not run here                 12 of 12 pass
``make four-state REV=...``                            part and top pass            part and top pass
=====================================================  ===========================  ===========================

The bench lists are those of ``designs/pob_top-eco1.json`` and
``designs/pob_part-eco1.json``, run one by one in the simulator on one thread (``$(SIM)`` of the make include in tools/)
and the listed plusargs. Verilator runs the same lists in the sign-off bench
check below. On eco1 ``reset_first`` takes the first assignment on the 6th
``clk`` edge after ``rst_n`` rises, as on the base, and ``reset_min`` sees
10 writes acknowledged after the reset and 38 before it, as on the final
revision.

The sign-off function checks, each with its own folder::

  signoff run signoff/pob_top.toml -D variant=eco1 --only lock,design,bench,coverage,mutants -j 3 --out build/so/top-eco1-function
  signoff run signoff/pob_part.toml -D variant=eco1 --only lock,design,bench,coverage,mutants -j 3 --out build/so/part-eco1-function

==========  ==================================  ==================================
check       pob_top-eco1                        pob_part-eco1
==========  ==================================  ==================================
lock        pass, 2 of 2                        pass, 2 of 2
design      pass, 14 of 14                      pass, 14 of 14
bench       pass, 15 of 15                      pass, 15 of 15
coverage    pass, 5 of 5                        pass, 5 of 5
mutants     pass: all 30 of 30, control 17 of   pass: all 29 of 30, control 19 of
            20                                  20
verdict     SIGNOFF PARTIAL, 5 passed           SIGNOFF PARTIAL, 5 passed
==========  ==================================  ==================================

The survivors, none of them on a line that the patch changes::

  top survivor 96 (control): pob_alloc.sv:54: u_part7.u_alloc.ffs_tree.a[101] stuck at 0 in 'a[2*k] | a[2*k+1]'
  top survivor 102 (control): pob_drain.sv:195: 'st_q == IDLE' inverted as the condition of 'if (st_q == IDLE) begin', in u_part1.u_drain.b_cmp
  top survivor 108 (control): pob_drain.sv:246: bit 2 of the value after 'end else if (r_w1 || fwd) begin' stuck at 0, in u_part6.u_drain.a_j
  part survivor 16 (all): pob_alloc.sv:118: u_alloc.g_lt[109].ob_r[3] inverted in 'if (posm[i]) begin'
  part survivor 96 (control): pob_drain.sv:154: bit 0 of 'c_ob[w1_pos] = w1_bank' stuck at 0, in u_drain.c_ob

Registers that the patch touches
--------------------------------

Synthesis of both revisions at both levels (``make part-synth top-synth
VARIANT=final THREADS=4``, then ``VARIANT=eco1``) and a comparison of their
``synth_registers.tsv`` give the registers that the layout ECO must change:

=========  ==============================================================
level      registers
=========  ==============================================================
pob_top    removed: ``u_regs.req_tgl``, ``u_regs.ack_tgl``,
           ``u_regs.ack_seen``. Reset taken off: ``u_regs.req_s1``,
           ``u_regs.req_s2``, ``u_regs.ack_s1``, ``u_regs.ack_s2``. New
           fan-in, same kind: ``u_regs.busy``, ``u_regs.reg_ack``,
           ``u_asg.asg_rdy``, ``u_merge.ras_vld``. ``u_regs.req_seen`` and
           ``rs_c[1]`` are unchanged and gain loads. The enables of the
           clock gates ``u_regs.u_cg_f`` and ``u_regs.u_cg_r`` change, and
           the access strobe ``acc`` becomes ``req_s2 && !req_seen``
           instead of an XOR, one gate ahead of the write decode and
           ``u_regs.u_cg_hold``.
pob_part   ``u_credit.crd_q[0]`` and ``crd_q[1]``, which gain a clear from
           the ``rst_n`` input
=========  ==============================================================

Flops went from 8,518 to 8,515 at the top and stayed at 5,685 in the
partition. The cell counts moved by more than the change (top 17,376 to
17,156, partition 17,165 to 17,100), because synthesis maps the whole
netlist afresh. Both estimates meet the clock (5 ps and 0 ps to spare, as
the final's 11 ps and 0 ps). A new synthesis is therefore no guide to the
size of the layout ECO, which copies the cones above into the final's
layouts.

Not checked here
----------------

The bench lists of the design files do not include the reset runs, so the
sign-off bench and mutants checks do not exercise the new clears, which only
``make reset-faults REV=eco1`` does. Synthesis, equivalence, crossings and
every layout check of eco1 belong to the layout ECO and were not run.
