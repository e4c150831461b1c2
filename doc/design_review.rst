Thunersee-POB: review table
===========================

Each finding of the design review (findings DR-1 to DR-11) and each case of
the second review of the plan has a row here. A row names the test or run
that answers it and its state. States:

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
DR-7    port paths against clock insertion  SDC: at_mean_arrival on every port; clock    fails
                                            stages of both levels; ``make top-flat``:
                                            insertion, skew, port-register offsets
DR-8    the SRAM pin channel cannot carry   first partition global route and its         passes
        read and write buses                congestion map
DR-9    sizing parameter and scan ports     first synthesis: cells and flops at NB,      passes
        against the final revision          S and NC derived
DR-10   IR drop gated only on the sum       both levels' whole sign-off (goals) and      fails
                                            ``make block-figures`` (the sum)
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
  clock tree on sign-off's parasitics of the routed layout (``make
  part-classes SO=build/signoff/pob_part-base``): insertion at the registers
  178.7 to 198.6 ps at SS, mean 187.2 ps, and 116.5 to 133.5 ps at FF, mean
  123.9 ps; the SRAM clock pins at 180.0 to 186.4 ps at SS. The budget of
  200 ps inside a partition (project specification, section Clocking) is
  met. The first pass's tree took 288.8 to 306.8 ps (``make part-cts``).
- DR-8: ``make part-dr8`` on the NB=48 partition with the spread north
  pins and the planned clock tree (``build/pob_part/base``): 0 overflowed
  edges in either 10 um SRAM channel (7 elsewhere).
- DR-9: ``make part-synth`` at NB=48: 15,825 cells, 5,428 flops, 410 clock
  gates; S = ceil(1.1 x 5,428 / 1,500) = 4. The top's own flops (8,518, of
  which 83 on reg_clk) give NT = 8 (7 chains on clk, 1 on reg_clk), NC = 40.
  NB=48, the largest accepted, leaves the partition 5,175 cells short of
  21,000 (``make part-sizing``).
- DR-10: partition sign-off (``make part-signoff``): 0.32% static drop
  (goal 1.5%, met; 0.37% before the planned clock tree); top:
  0.81% on VDD with the M6 straps every 2.7 um over the partitions
  (proposed frozen outline, section Top power grid; sign-off ir before the
  ECO, ``build/so/pob_top_timing``), 1.24% before; the whole run's figure
  over both rails is not yet read, so the row stays open.
- DR-7 (runs): partition port registers within 7.6 ps of the mean at SS
  and 6.3 ps at FF, 19.9 ps of clock skew in sign-off;
  top port registers within 11.4 ps at SS and 12.5 ps at FF (``make
  top-cts``). The top's clock is a spine to a tap under each partition
  pin and 20 register clusters on a trunk of their own, set again by the
  ECO on sign-off's parasitics (proposed frozen outline, section Top
  clock). Flat (``make top-flat`` on ``build/signoff/pob_top-base``):
  spread 107.0 ps at SS and 94.1 ps at FF over all 51,859 registers
  (160.7 and 120.0 ps before), setup -3.1 ps at SS, hold +27.6 ps at SS
  and +6.2 ps at FF (-58.8, -39.9 and -15.9 ps before); 369.4 ps to a
  partition pin at SS against 250 ps. The spread at SS, the setup and the
  insertion stand in ``signoff/pending``.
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

3. Mutant survivors
-------------------

Sign-off's mutants check draws mutants of the RTL and runs the benches on
them. Each survivor gets a better test, or a proof that no input tells it
from the design. The proofs below are in words, not machine proofs; sign-off
keeps listing those mutants as survivors. They assume the base revision with
``scan_en`` at 0, which the configurations' ``[[inserted]]`` entries hold.
Runs: ``signoff run signoff/pob_top.toml --only design,bench,coverage,mutants``
and the same for ``pob_part``.

==========  ====================================  =================================  ===========
survivor    mutation                              answer                             state
==========  ====================================  =================================  ===========
top 20      pob_btab: ``at_gt[27]`` compares      ``pob_top_tb +test=oldest``        caught
            against 11 (bit 4 of a constant)
top 3       pob_credit: ``~trunc_q & h_vld``      proof (below)                      equivalent
            stuck at 1 in ``t_start``
top 22      pob_alloc: a released block's free    proof (below)                      equivalent
            bit stuck at 0 after the release
top 100     pob_alloc: block 101 never chosen     proof (below)                      equivalent
            (``ffs_tree.a[101]`` stuck at 0)
part 16     pob_alloc: ``ob_r[3]`` of block 109   proof (below)                      equivalent
            inverted on its hold path
==========  ====================================  =================================  ===========

- ``+test=oldest``: each cluster goes idle with its partition's table pointer
  at one entry, then gets three one-beat batches A, B, C; A waits until C is
  announced, B follows A's EOB beat and C follows B's, so B is the oldest
  unfinished batch with C open behind it. Every beat spends a reserved
  credit; a partition that takes C for the oldest classes B's beat as
  general and returns a general credit, which the bench's credit checks
  catch. The pointer steps so that B stands in all 48 entries of every
  cluster's table (1,168 batches). With the mutation in any of the eight
  partitions the run fails and the other runs pass. It does not cover an
  entry wrongly put into the search after the table wraps.
- Top 3. ``t_start`` is read only by the update of ``trunc_q``. With
  ``trunc_q`` at 1 the result differs only in a cycle with ``h_eob``, which
  needs ``out_r`` not 0, so the mutant's ``t_start`` is 0 as the design's.
  With ``trunc_q`` at 0 and ``h_vld`` at 0, the oldest-unfinished pointer
  equals the announcement tail, and ``h_is_dh`` then means the table is empty
  or full. A partition's open count never exceeds the top's count for its
  cluster, which the registered ``asg_rdy`` keeps at NB - 2 at most; so the
  table is empty, the previous cycle had no granted drain head, and
  ``dh_granted`` is 0. Inside a partition alone a full table could reach
  this state; the survivor is drawn at the top.
- Top 22 and 100. Each loses at most one block for good while ``cnt_q``
  still counts it; every block handed out is free, and which free block is
  handed out is invisible at the outputs. The mutant differs at an output
  only if an allocation finds the free list empty, which needs
  ``cnt - alloc <= 1`` in the cycle before. Outside truncation, credits go
  out only while at least one backed block stays spare (specification, 5.2);
  during truncation the single reserved credit moves only ``out_r`` and
  general credits need R + 18 free blocks; the truncated batch's EOB beat
  lands in its tail block (specification, 5.4). So ``cnt - alloc >= 2`` at
  every allocation, and the spare block absorbs the lost one. A mutant that
  loses two blocks (partition draw 99) was caught by ``+test=workload``.
  The final revision's cut-through may use the spare block, which would make
  these mutants visible there.
- Part 16. With ``scan_en`` at 0 the flops of block 109 clock only on a
  write to that block or in reset. The drain reads ``ob[3]`` only when the
  block's count is 3, a count written only by the append at position 3,
  which also writes ``ob_r[3]``. The block then takes no write until it is
  released and reopened, and reopening writes all four order bits; after a
  reset no batch reads the block before it is reopened.
