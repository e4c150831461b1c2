Thunersee-POB: review table
===========================

Each finding of the design review (architecture review, findings DR-1 to
DR-11) and each case of the second review of the plan has a row here. A row
names the test or run that answers it and its state. States:

- open: no test or run yet;
- written: the test exists, and has not passed on the design;
- passes: the named run passed, on the commit that the README names;
- fails: the named run failed; the README lists the miss.

Bench runs are named ``LEVEL_tb +test=NAME``. Model tests are named
``model/test_pob_model.py: NAME``.

1. Design review findings
-------------------------

======  ==================================  ===========================================  ========
id      finding                             test or run                                  state
======  ==================================  ===========================================  ========
DR-1    bank conflicts overflow the write   pob_part_tb +test=bank; pob_top_tb           passes
        staging                             +test=short; RTL assertion: write bank is
                                            never the read bank
DR-2    an accepted assignment waits        pob_top_tb +test=asg; RTL assertion in       passes
        unannounced                         pob_asg: announced within 4 cycles
DR-3    the reserve is a ceiling            pob_part_tb +test=limits (case A: one        passes
                                            batch at a time fills over 3/4 of the
                                            store; case B: truncation, sticky error,
                                            EOB, no hang)
DR-4    a reserve change under traffic      pob_part_tb +test=rsv; pob_top_tb            passes
        over-commits the store              +test=regs; model: rsv_change
DR-5    a gap in sequence numbers           pob_top_tb +test=gap; model: seq_gap         passes
        misnames every later batch
DR-6    a synchronous reset misses flops    pob_part_tb +test=reset; pob_top_tb          passes
        behind closed clock gates           +test=reset; RTL assertion: each gate open
                                            in reset
DR-7    port paths against clock insertion  SDC: at_mean_arrival on every top port;      open
                                            first clock-tree run (later): insertion,
                                            skew, port-register offsets
DR-8    the SRAM pin channel cannot carry   first partition global route and its         passes
        read and write buses                congestion map
DR-9    sizing parameter and scan ports     first synthesis: cells and flops at NB,      passes
        against the final revision          S and NC derived
DR-10   IR drop gated only on the sum       first full pass (later): each level's drop   open
                                            and the sum
DR-11   output gap at batch handoffs        pob_top_tb +test=workload prints             passes
                                            stream_gbps, handoff_cycles and
                                            stream_total_gbps
======  ==================================  ===========================================  ========

Figures behind the states (runs named; README, State, names the commit):

- DR-1: ``pob_part_tb +test=bank`` drains one beat a cycle while 1-, 3- and
  5-beat and interleaved batches are written; ``pob_top_tb +test=short``
  drains a 64-beat batch at 230.42 Gb/s while its cluster writes 64 beats.
- DR-3: model ``dr3_case_a``: a 420-beat batch alone is stored whole, with a
  peak of 106 of 128 blocks (83%). ``pob_top_tb +test=errors``: a 600-beat
  head batch comes out as 438 beats ending in its EOB, ``ERR_PART.trunc`` set.
- DR-7: the SDCs take every port delay from ``at_mean_arrival``. Partition
  clock tree (``make part-cts``): insertion at SS 315.9 to 334.5 ps, mean
  321.5 ps; port registers at most 5.2 ps from the mean. The architecture's
  200 ps inside a partition is missed (README, State). The top's run is open.
- DR-8: ``make part-dr8`` on the NB=48 partition: 0 overflowed edges in
  either 10 um SRAM channel (5 elsewhere).
- DR-9: ``make part-synth`` at NB=48: 15,825 cells, 5,428 flops, 410 clock
  gates; S = ceil(1.1 x 5,428 / 1,500) = 4. The top's own flops (8,518, of
  which 83 on reg_clk) give NT = 8 (7 chains on clk, 1 on reg_clk), NC = 40.
  NB=48, the largest accepted, leaves the partition 5,175 cells short of
  21,000 (``make part-sizing``).
- DR-10: partition sign-off (``signoff run signoff/pob_part.toml``): 0.39%
  static drop, against the project's goal of 1.5%. The top's figure and the
  sum are open.
- DR-11: ``pob_top_tb +test=workload``: stream_gbps 230.42, handoff_cycles 5,
  stream_total_gbps 182.18.

2. Second review of the plan
----------------------------

Case 1. The base revision's truncation rule discarded a legal batch when the
store was full of finished batches waiting for an older head in another
partition. The rule now truncates only the head batch with nothing older in
its partition (project specification, 5.4). Test: ``pob_part_tb +test=review``,
``pob_top_tb +test=review``, model: ``case1_wait_not_discard``.

Case 2. Sixteen reserved credits were not backed when batches are one beat
long. Every outstanding credit is now backed by one whole free block
(specification, 5.2). Test: ``pob_part_tb +test=review``, model:
``case2_one_beat_batches``.

Case 3. Bank steering can close a block after two beats, so R blocks hold 2R
beats, not 4R. The guaranteed batch length is 2R beats (specification, 5.4).
Test: ``pob_part_tb +test=limits``, model: ``case3_guaranteed_length``.

Case 4. Hold was budgeted at FF only; the requirements ask it at SS too.
Hold is checked and repaired at both SS and FF, with OCV and 8 ps
uncertainty, at both levels and in both modes (port budgets document). Run:
placed timing at SS and FF; sign-off timing at every corner.

Case 5. The credit state at reset was undefined. Clusters leave reset with no
credits, and the block sends none while ``CTRL.en`` is 0 (specification,
5.1). Test: ``pob_part_tb +test=review``, ``pob_top_tb +test=review``, model:
``case5_no_credit_before_enable``.

Case 6. The assignment FIFO was specified with and without the sequence
number. It holds 17-bit entries ``{seq, cl}``, and the grant carries the seq at
its head (specification, 6). Test: ``pob_top_tb +test=gap``, model:
``case6_grant_from_fifo``.

========  ===================================  ==============================  ========
case      test or run                          resolution                      state
========  ===================================  ==============================  ========
1         pob_part_tb +test=review;            fixed in the specification      passes
          pob_top_tb +test=review
2         pob_part_tb +test=review             fixed in the specification      passes
3         pob_part_tb +test=limits             fixed in the specification      passes
4         partition sign-off, hold at SS and   fixed in the budgets            passes
          FF (top: open)
5         pob_part_tb +test=review;            fixed in the specification      passes
          pob_top_tb +test=review
6         pob_top_tb +test=gap                 fixed in the specification      passes
========  ===================================  ==============================  ========
