Thunersee-POB: review table
===========================

The design review of the plan found DR-1 to DR-11, and the second review of
the plan six more cases. Each is answered by a test or run, named in its row
with its state:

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
DR-7    port paths against clock insertion  SDC: at_mean_arrival on every port; clock    passes
                                            stages of both levels; ``make top-flat``:
                                            insertion, skew, port-register offsets
DR-8    the SRAM pin channel cannot carry   first partition global route and its         passes
        read and write buses                congestion map
DR-9    sizing parameter and scan ports     first synthesis: cells and flops at NB,      passes
        against the final revision          S and NC derived
DR-10   IR drop gated only on the sum       both levels' whole sign-off (goals) and      passes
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
  part-classes SO=build/signoff/pob_part-base`` after ``make signoff`` on
  ``66322aa``): insertion at the registers 170.3 to 187.9 ps at SS, mean
  178.8 ps, and 113.0 to 129.2 ps at FF, mean 120.3 ps; the SRAM clock pins
  at 138.1 to 171.6 ps at SS. The final's registers take 172.8 to 190.1 ps.
  The budget of 200 ps inside a partition (project specification, section
  Clocking) is met. The first pass's tree took 288.8 to 306.8 ps (``make
  part-cts``).
- DR-8: ``make part-dr8`` on the NB=48 partition with the spread north
  pins and the planned clock tree (``build/pob_part/base``): 0 overflowed
  edges in either 10 um SRAM channel (7 elsewhere). In ``make signoff`` on
  ``66322aa``: base 0 in either channel (3 elsewhere), final 0 in either
  channel (17 elsewhere), with its placement aimed at routes and the east
  channel's mouth at its capacity of 10 tracks (``doc/flow.rst``, stage 4).
- DR-9: ``make part-synth`` at NB=48: 15,825 cells, 5,428 flops, 410 clock
  gates; S = ceil(1.1 x 5,428 / 1,500) = 4. The top's own flops (8,518, of
  which 83 on reg_clk) give NT = 8 (7 chains on clk, 1 on reg_clk), NC = 40.
  NB=48, the largest accepted, leaves the partition 5,175 cells short of
  21,000 (``make part-sizing``).
- DR-10: whole sign-off runs of ``make signoff`` on ``7cf03fa``: static
  drop 0.321% in the partition (goal 1.5%) and 0.814% in the top (goal
  1.0%), 1.135% summed by ``make block-figures`` (limit 2.5% per rail); the
  final revision 0.349%, 0.837% and 1.185%. The top's drop was 1.24% before
  the M6 straps every 2.7 um over the partitions (proposed frozen outline,
  section Top power grid), the partition's 0.37% before the planned clock
  tree.
- DR-7 (runs): partition port registers within 3.6 ps of the mean at SS
  and 4.6 ps at FF (``make part-classes``), 17.6 ps of clock skew in
  sign-off; top port registers within 14.4 ps at SS and 12.3 ps at FF
  before the ECO (``make top-cts``). The top's clock is a spine to a tap under each partition
  pin and 20 register clusters on a trunk of their own, set again by the
  ECO on sign-off's parasitics (proposed frozen outline, section Top
  clock). Flat (``make top-flat`` on the whole runs of ``make signoff`` on
  ``66322aa``), base and final: spread 55.4 and 49.0 ps at SS, 58.6 and
  66.0 ps at FF, over all 51,858 and 53,914 registers (160.7 and 120.0 ps in
  the first pass); 236.9 and 237.3 ps to the latest partition clock pin,
  182.7 and 185.3 ps from a pin to its partition's latest flop, 439.8 and
  440.9 ps to the latest register, all at SS and within the budgets of 250,
  200 and 450 ps; setup +47.0 and +84.2 ps at SS, hold +8.5 and +7.3 ps at
  FF. Sign-off's port skew at the top is 16.4 ps (base) and 26.0 ps
  (final).
- DR-11: ``pob_top_tb +test=workload``: stream_gbps 230.42, handoff_cycles 5,
  stream_total_gbps 182.18.

2. Second review of the plan
----------------------------

Case 1. The base revision's truncation rule discarded a legal batch when the
store was full of finished batches waiting for an older head in another
partition. The rule now truncates only the head batch with nothing older in
its partition (project specification, section Reserve and truncation).
Test: ``pob_part_tb +test=review``, ``pob_top_tb +test=review``, model:
``case1_wait_not_discard``.

Case 2. Sixteen reserved credits were not backed when batches are one beat
long. Every outstanding credit is now backed by one whole free block
(project specification, section Credit accounting in a partition). Test:
``pob_part_tb +test=review``, model:
``case2_one_beat_batches``.

Case 3. Bank steering can close a block after two beats, so R blocks hold 2R
beats, not 4R. The guaranteed batch length is 2R beats (project
specification, section Reserve and truncation).
Test: ``pob_part_tb +test=limits``, model: ``case3_guaranteed_length``.

Case 4. Hold was budgeted at FF only; the requirements ask it at SS too.
Hold is checked and repaired at both SS and FF, with OCV and 8 ps
uncertainty, at both levels and in both modes (port budgets document). Run:
placed timing at SS and FF; sign-off timing at every corner.

Case 5. The credit state at reset was undefined. Clusters leave reset with no
credits, and the block sends none while ``CTRL.en`` is 0 (project
specification, section The link). Test: ``pob_part_tb +test=review``,
``pob_top_tb +test=review``, model: ``case5_no_credit_before_enable``.

Case 6. The assignment FIFO was specified with and without the sequence
number. It holds 17-bit entries ``{seq, cl}``, and the grant carries the seq at
its head (project specification, section Assignment and ordering). Test:
``pob_top_tb +test=gap``, model: ``case6_grant_from_fifo``.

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
from the design. The draws are those of
``signoff run signoff/pob_top.toml --only lock,design,bench,coverage,mutants``
and of the same command for ``pob_part`` (base revision, the check's own
seed), as CI ran them on ``066c8d6``, whose ``mutants/mutants.csv`` names each
mutant. On the top the benches catch 28 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic, besides three that the check set
aside (13 and 93) or proved equivalent itself (92) and replaced; on the
partition 29 of 30 and 20 of 20. The survivors are top 3, 23 and 100 and
part 16. The draw before the fixes of section 6 had the same survivors, the
fmap_q one numbered 22.
``tests/mutants/mutate.py`` writes each survivor as a copy of the RTL under
``build/mutants/``, the change made in the unit's source, and the checks
below take it at the partition.

``make mutant-proofs`` runs the machine proofs, the bench cases and the bench
runs with the invariant checks below, each beside the input on which it must
fail. It takes over an hour at 4 threads, most of it the build of the top
bench, so it is not in CI; ``MUTANT_REUSE=1`` keeps the benches already
built. On ``b682648`` every check ended as expected in 75 minutes, 8 of
them the proof of part 16 and its failing variant. The proofs of top 23 and
100 came later and add about a minute (below). Registers start at 0 in these
runs, as in sign-off's: the top's own
assertions in pob_asg and pob_top are armed by ``rst`` alone and fire on a
start of ones before the reset has acted. ``make mutant-eq`` runs the equivalence checker
on each survivor at the partition's ports, from the reset with ``scan_en``
at 0, and fails while it leaves one unproved; a copy with ``sts_beat``
inverted must end in a difference, and does in 15 s.

==========  ====================================  =================================  ===========
survivor    mutation                              answer                             state
==========  ====================================  =================================  ===========
top 20      pob_btab: ``at_gt[27]`` compares      ``pob_top_tb +test=oldest``        caught
            against 11 (bit 4 of a constant)
top 3       pob_credit of ``u_part0``:            ``pob_part_tb                      open at the
            ``~trunc_q & h_vld`` stuck at 1 in    +test=review,full_table``, in the  top: no
            ``t_start``                           partition's sign-off list, kills   machine
                                                  it in the partition; at the top,   proof
                                                  proof in words and the table
                                                  check
top 23      pob_alloc of ``u_part7``: the hold    ``make mutant-proofs``: no         claim
            value of ``fmap_q[53]`` stuck at 0    allocation finds ``nf`` empty, by  proved, two
                                                  induction at the partition's       rules and
                                                  write path; the spare check and    the ports
                                                  the lost-block check               in words
top 100     pob_alloc of ``u_part7``:             as top 23                          as top 23
            ``ffs_tree.a[101]`` stuck at 0 in
            ``a[2*k] | a[2*k+1]``
part 16     pob_alloc: ``ob_r[3]`` of block 109   ``make mutant-proofs``, proof of   proved
            inverted on its hold path             the miter by induction             equivalent
==========  ====================================  =================================  ===========

The equivalence checker proves none of the four: each job ends with no
answer after its 600 s budget (exit code 2, ``tools/logs/eq_mutants.txt``).
In part 16 and tops 23 and 100 a register differs from the design's in
reachable states without ever showing at the ports, and the checker, which
pairs the registers of the two designs by name or behaviour, finds no
relation between them. Top 3 differs at the partition's ports, but only
once a full table and a full store have been built, hundreds of cycles
from the reset and beyond its search. The open formal tool
(SymbiYosys, by k-induction) stands in for part 16. For top 23 and 100 it
proves the step on which their proof rests, and the rest stays in words,
beside the checks of the invariants that it rests on.

No bench test can kill top 23 or 100, because no input tells them from the
design at the partition's ports and sign-off's benches may not look inside
the design. The miter of part 16 does not carry over to them either. There
the registers of the two copies agree but for one bit, while these mutants
store the same beats in other blocks than the design does. An induction
would have to carry a map between the two copies' block numbers, which
changes with every allocation, through the free list, the link table, the
batch table, the drain and the four SRAMs of each copy. Their proof takes
each mutant alone instead.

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
- Top 3. ``t_start`` is read only by the update of ``trunc_q``, and the
  mutant sets ``trunc_q`` where the design does not in two cases. With
  ``trunc_q`` at 1 the design clears it on ``h_eob``; ``h_eob`` needs a beat
  in I1, which ``t_start`` excludes, so that case never arises. With
  ``trunc_q`` and ``h_vld`` at 0 the mutant starts a truncation where
  ``h_is_dh`` and ``dh_granted`` hold with the store used up: no batch is
  unfinished, so the pointer of the oldest unfinished batch stands at the
  announcement tail, and it meets the drain head only in an empty or a full
  table; the drain head holds its grant only in a full one. ``pob_part_tb
  +test=full_table`` builds that state: 48 finished batches, the head one of
  253 beats whose EOB beat spends the last reserved credit, the store used up
  to the kept block, then the grant. On the partition's copy of the mutant
  the next batch is truncated to one beat and the run fails; on the design it
  passes. The partition's sign-off list runs the case after the review
  cases, as ``+test=review,full_table``, because a bench may have twelve
  runs; ``make mutant-proofs`` runs it alone on the design and on the
  mutant. At the top the admission keeps each cluster at NB - 2 open
  batches (DR-2). A table entry lives from the announcement to the drain of
  the batch's EOB beat, inside the top's count from acceptance to the EOB
  beat's entry into the merge, so no table fills at the top and the mutant
  cannot show there. The
  table check asserts in every top bench run that no table holds more than NB
  - 2 open batches.
- Top 23 and 100. Both lose one block of ``u_part7`` for good while ``cnt_q``
  still counts it. In top 23 the hold value of ``fmap_q[53]`` is 0, so block
  53 leaves the free list at the first load of the bitmap after reset, before
  the search reaches it; in top 100 block 101 never takes the search. Which
  free block is handed out does not show at the ports, because a block is an
  SRAM address that is read where it was written. The mutant therefore
  differs only if an allocation finds its ``nf`` empty, which hands out a
  block in use. That needs an allocation with ``free_cnt`` at 1, or at 2 in
  the cycle after a release at 1, because the mutant refills ``nf`` one
  cycle after a release into an empty list. The design never makes either:
  outside truncation every outstanding credit and staged beat has a free
  block behind it and one is kept (project specification, Credit accounting
  in a partition), and the EOB beat of a truncated batch lands in its tail
  block (project specification, Reserve and truncation (base revision)), so
  the kept block is never handed out. The final revision's cut-through may
  use the kept block, which would make these mutants visible there.

  The formal tool proves this step. ``tests/mutants/lost_block.sv`` holds
  the ingress, the write stage and the credit manager of the partition
  beside the mutant's allocator as ``mutate.py`` writes it. The table, the
  drain, the store and its four SRAMs are cut out. Their outputs into these
  units, the cluster port, the configuration ports and the clock are free
  in every step, and the partition starts in reset. The SRAMs can go
  because their read data reaches only the drain port. No rule of the
  cluster link is needed, because a beat is written only against the
  partition's own count of outstanding credits of its class. Two rules of
  the units cut out are assumed instead:

  * the drain releases only a block that was handed out and not released
    since, so never a free block, ``nf`` or the lost block (project
    specification, Store, allocator and drain);
  * the EOB beat that ends a truncation opens no block (project
    specification, Reserve and truncation (base revision)).

  Induction at depth 2 proves that every allocation of the mutant finds a
  block in ``nf``, with helper properties that are proved as well:

  * ``out_g`` and ``out_r`` stay within 16, and ``out_r`` within 1 during a
    truncation;
  * ``free_cnt - pend - out_g - out_r`` is never negative, and is at least 1
    except while the kept block backs the one reserved credit of a
    truncation or the EOB beat that ended it is in W0 or W1;
  * ``free_cnt`` equals the blocks in the bitmap, the lost one counted, plus
    ``nf``; ``nf`` is neither in the bitmap nor the lost block;
  * ``nf`` is empty only after reset, or when the search found nothing and
    one block at most has been released since, and then W1 holds no beat
    that allocates.

  The count of the bitmap is carried by a tree of counters over ranges of
  8 to 128 blocks, which the solver proves one node at a time. The same
  harness with the design's allocator proves the spare check
  (``free_cnt >= 2`` at every allocation). The harness must fail, and does,
  with a copy of the allocator that loses every block from 2 up as top 23
  loses block 53: a bounded run from reset finds an allocation with ``nf``
  empty after 11 steps of the free clock. On ``50295cc``,
  ``bash tests/mutants/run.sh proofs`` took 16 s for top 23, 12 s for
  top 100, 14 s for the spare check and 4 s for the failing run, and 9
  minutes with part 16.

  No failing run shows either rule at work. Such a run needs the list
  emptied first, which takes 126 allocations from reset. On ``c42e6ea`` the
  same command ran two of them as bounded runs (ABC's bmc3): the edits of
  both mutants in one allocator, which loses two blocks, and top 23 without
  the tail-block rule. They reached 258 and 260 steps of the free clock,
  about 130 cycles, with no failure and no answer in 36 minutes, and are
  not part of ``make mutant-proofs``.

  The proof leaves three things in words: the two rules above, the data
  independence of the first paragraph, and a start without a reset. It does
  not prove the mutants equivalent at the partition's ports. The release
  rule rests on the ownership of blocks by the table and the drain: a block
  enters a batch's chain only from ``nf``, and the drain releases it once,
  after its last beat. The tail-block rule rests on the credit counts. The
  credit manager issues a reserved credit whenever ``cfg_en`` is 1,
  ``out_r`` is 0 and ``free_cnt - pend - out_g - out_r`` is 2 or more, and
  only an issue lowers that sum. Truncation starts at 1 with ``out_r`` and
  ``pend`` at 0, so the last reserved beat opened a block and left a free
  slot in each bank of its batch's tail. A beat that lands in a slot raises the sum to 2, and a
  batch that becomes the oldest unfinished one becomes the drain head only
  after the batch before it has drained and released at least one block.
  The drain is idle while its head batch is unfinished, so the EOB beat
  takes the bank with the free slot. The spare check and the lost-block
  check below still watch the claim itself in every bench run, and
  ``a_no_double_free`` in pob_alloc watches that no free block is released.
- Part 16. The miter ``tests/mutants/part16_miter.sv`` holds pob_alloc and
  pob_drain of the design beside the mutant's pob_alloc with the same
  pob_drain. Every input, the clock among them, is free in every step,
  ``scan_en`` is held at 0, and every register starts at 0 in both. Every
  output of the pair must agree in every step; the partition takes these
  outputs, so it cannot tell the two apart either. Induction at depth 6
  proves it in about 10 minutes, with helper properties that are proved as
  well: every register agrees but order bit 3 of block 109 and its copies in
  the drain (``cur_ob[3]``, ``nx_ob[3]``), which agree wherever the count
  beside them is 3, and the drain's position never passes the count of its
  block. The same miter with bit 0 inverted instead, its helper properties
  left out, fails on an output in 3 steps. The start from zeros is the one
  case that the proof leaves open; the free inputs reach any content of the
  link table from there.

The invariant checks come from ``tests/mutants/invariants.sv``, which
``make mutant-proofs`` binds into the design for its own builds of both
benches (Verilator with ``--assert``, so the RTL's own assertions hold in the
same runs). The sign-off benches cannot reach inside the design.

============  ==========================================  ===================================
check         asserts                                     fails on
============  ==========================================  ===================================
spare check   ``free_cnt >= 2`` at every allocation, in   ``pob_part_tb +test=review`` with a
              every pob_alloc, in every run of both       copy of pob_credit whose reserved
              benches                                     credits reach the kept block (its
                                                          own assertions removed, since their
                                                          check of the kept block fires first)
table check   at most NB - 2 open batches in each         ``pob_part_tb +test=limits`` with
              partition's table, in every top run         the check bound into the partition
                                                          alone, whose table may fill
lost-block    a block in ``nf`` at every allocation, in   ``pob_part_tb +test=workload`` with
check         a count-only copy of the free list that     two blocks lost (``POB_LOST_TWO``)
              lacks one block, beside every pob_alloc,
              in every run of both benches
============  ==========================================  ===================================

Mutant survivors (final revision's draw)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw is that of ``signoff run signoff/pob_top.toml -D variant=final
--only lock,design,bench,coverage,mutants`` on ``066c8d6`` (the check's own
seed, ``-j 3``). It left three survivors. Survivor 96 is the change of top 100
above, in the final revision. Survivors 102 and 108 lie in pob_drain, and
``tests/mutants/mutate.py`` writes them as ``final102`` and ``final108`` from
the final revision's copy of the RTL (``make rtl-final``).

==========  ====================================  =================================  ===========
survivor    mutation                              answer                             state
==========  ====================================  =================================  ===========
final 102   pob_drain of ``u_part1``:             ``pob_top_tb +test=ct``, pairs of  caught
            ``st_q == IDLE`` inverted as the      batches at the end of
            condition of ``b_cmp``                ct_back_to_back
final 108   pob_drain of ``u_part6``: bit 2 of    ``make mutant-proofs``, proof of   proved
            ``a_j`` stuck at 0 in the branches    the miter by induction, two rules  equivalent
            below the block that W1 opens         of the write stage assumed
==========  ====================================  =================================  ===========

- Final 102. In IDLE the mutant keeps ``b_cmp`` of the batch before, which is
  1 once a batch has drained, and in every other state it loads the table's
  ``cmp`` of the drain head, merged with W1's EOB beat. The table sets
  ``cmp`` on the edge on which W1 writes the EOB beat, so the mutant agrees
  with the design from the second cycle out of IDLE on, as long as the
  chase's clock gate is open. The gate is closed in ARM while the drain is
  not granted and W1 writes nothing of the batch, and the stale value then
  stays. It is read when W1 writes the first beat of the next batch in the
  IDLE cycle after a batch has ended and the cluster sends nothing more
  before the grant: on the grant the mutant takes that beat for the last,
  sends it with EOB set and frees the entry. ct_back_to_back now ends with
  three pairs on each cluster. The first batch of a pair, of 1 to 6 beats,
  is granted before its first beat, so the drain follows it to its EOB beat
  by the bypass. The second, of 2 to 5 beats, sends its first beat in the
  next cycle and each later beat 40 cycles after the one before. The run
  fails unless the first batch's EOB beat reaches ``ras_*`` at the bypass
  latency and the second batch starts right behind it. Each of these two
  checks was seen to fail once, in a copy of the testbench outside the
  tree: with the clusters idle in 40% of cycles a second batch started two
  cycles late, and with ``ras_rdy`` toggling a first batch's EOB beat left
  13 cycles after it was sent.
- Final 108. Bit 2 of ``a_j`` is 1 only at position 4, past the last beat
  of a full block, where ``rv`` is 0. It feeds only the compares of ``a_j``
  with the count (``at_last`` and the read within a block). Both act only
  with a read issued, which needs ``rv`` at 1, except in the EOB flag of
  ``p_sb``, where the count of 3 beside position 4 gives both copies the
  same result. The mutant holds the low two bits of ``a_j`` as the design
  does, so no output of the drain differs, and the partition sees the drain
  through those outputs alone. The
  miter ``tests/mutants/drain108_miter.sv`` holds the final revision's
  pob_drain beside the mutant's. Every input, the clock among them, is free
  in every step, ``scan_en`` is held at 0, and every register starts at 0.
  Two rules of the write stage are assumed, as the drain's assertions
  ``a_append_here`` and ``a_first_opens`` state them in every bench run: W1
  appends to the cursor's block only after its last beat, and the first
  beat of a batch opens a block. Induction at depth 4 proves that every
  output agrees, with helper properties that are proved as well: every
  register agrees but ``a_j``, the mutant's ``a_j`` is the design's with bit
  2 at 0, position 4 comes with a count of 3 and ``rv`` at 0, an empty
  cursor stands at 0, and a cursor caught up with W1 stands one past its
  count in an open block. The same miter with bit 1 stuck instead, its
  helper properties left out, fails on an output in 5 steps. The two rules
  and the start from zeros are what the proof leaves open.

The draw's mutated netlist, built with the testbench of ``2128e7a``, fails
``+test=ct +rev=final`` with 102 on, at seq 208, whose first beat reaches
``ras_*`` with EOB set (``ras_sb`` 80d0, expected 00d0). The same run passes
with 108 on and with no mutant. On ``989eb89``,
``bash tests/mutants/run.sh proofs`` proves final 108 in 4 s, and its bit 1
copy fails in 3 s. The same draw on ``989eb89`` catches 102 in
``test=ct,rev=final`` and 18 of the 20 mutants in control logic, where
``066c8d6`` caught 17. Its survivors are 96 and 108.

4. Cut-through (final revision)
-------------------------------

The rows below come from the protocol models and the transaction model of the
cut-through change (project specification, section Final revision:
cut-through). Rows of the design review of the change follow them, numbered
from CR-1, each with its failing case, severity, fix and test. Model runs
are named ``make model`` with the run's name, bench cases by the
specification's section Cases for the benches.

======  ===============================  ========  ===========================  ==================================  ========
id      failing case                     severity  fix                          test or run                         state
======  ===============================  ========  ===========================  ==================================  ========
CT-1    R = 0 and one reserved credit:   high at   none needed at full size:    model: ct_reserve_holds_open_tail;  passes
        the head batch, caught up on     model     R >= 8 keeps ``avail`` at    ``make model`` pointer_cut_rsv0
        its open tail block, waits for   size      R + 13 or more while the     (fails as it must); bench:
        ever while a younger finished              head is caught up; the       ``pob_top_tb +test=ct_reserve``
        batch and a held general                   bound is written down        (passes)
        credit use the rest
CT-2    general credits that ignore the  high      the floor is kept in the     model: ct_reserve; ``make model``   passes
        floor deadlock the final                   final revision               link_cut_no_floor (fails as it
        revision (no truncation ends                                            must); bench:
        it)                                                                     ``pob_top_tb +test=ct_reserve``,
                                                                                ``pob_part_tb +test=ct_long``
                                                                                (passes)
CT-3    a bypassed EOB beat that opens   high      pob_alloc takes two          ``make model`` pointer_long_cut     passes
        a block releases two blocks in             releases a cycle             (cover: two releases); bench:
        one cycle                                                               ``+test=ct_bypass`` at both levels
                                                                                (passes)
CT-4    a bypassed EOB beat frees its    low       the table's check accepts    bench: ``+test=ct_bypass`` at both  passes
        entry on the edge that sets                ``cmp`` set on that edge     levels
        ``cmp``
CT-5    the open tail block, released    high      a block is released only     model: ct_cluster_stalls_mid_batch  passes
        once read, is written again by             when the cursor leaves it    (mutant ct_release_open_tail
        its batch                                  closed, or at EOB            caught); ``make model``
                                                                                ownership invariant
CT-6    with one credit in each pool a   medium    the pointer model takes two  ``make model``                      passes
        batch never has two beats back   (model)   reserved credits; a cover    pointer_base_no_forward (fails
        to back, so the pointer model              shows the forward reached    as it must)
        never reached the W0 forward
CT-7    the transaction model applied    medium    written in the first cycle;  ``python3 model/run_tests.py``      passes
        ``cfg_rsv`` in cycle 0, which    (tests)   the base tests pass at R =   and ``--mutants``
        never ran: base tests that name            8, 32 and 96
        R = 8 or 96 ran at 32
CR-1    link-entry copies miss a block   high      W1's write to ``pf`` is      RTL assertion ``a_copy_next``;      passes
        opened after ``pf``: with the              merged into the ``nx``       model:
        cursor in A and ``pf`` B, W1               reload; a block is closed    ct_block_opened_after_pf;
        opens C; ``nx`` keeps a stale              when it is not ``b_tb``,     ``make model`` pointer_cut_stream,
        next pointer, beats 8 to 12 are            which takes every block      pointer_cut_after_pf (fails as it
        lost and C is never released,              that W1 opens                must); bench: a block opened two
        or the drain waits for ever                                             blocks ahead of the cursor
                                                                                (``+test=ct_third_block``)
CR-2    a W1 beat while the drain is in  high      IDLE puts the cursor on      RTL assertions ``a_first_opens``    passes
        IDLE, P1 or P2 is undefined:               W1's first beat when the     and ``a_eob_last``; model:
        the first beat of a                        entry has no block; P1       ct_back_to_back_batches;
        back-to-back batch is never                merges W1's write into the   ``make model`` pointer_cut,
        sent, or the EOB beat in W1                head block's copy; ``b_tb``  pointer_cut_prep_w1 (fails as it
        during P1 is lost and the top              and ``b_cmp`` follow W1 in   must); bench: back-to-back batches
        never pops                                 every state                  with a 0-cycle gap
                                                                                (``+test=ct_back_to_back``), the
                                                                                EOB beat in W1 while the drain is
                                                                                in P1 or P2
                                                                                (``+test=ct_eob_in_prep``)
CR-3    the copy rules name roles        high      the copies are written for   RTL assertion ``a_copy_cur``;       passes
        before the edge while the                  the roles after the edge:    model:
        cursor moves on it: after beat             ``cur`` from the merged      ct_cursor_moves_into_new_block;
        4 opens B and A is released,               ``nx`` or W1's new block,    ``make model`` pointer_cut_stream,
        ``cur`` stays A's, and with                ``pf`` from the merged next  pointer_cut_roles (fails as it
        ``drn_stop`` at t+8 an                     pointer; W1's write has      must); bench: the cursor leaves a
        unwritten slot is sent as beat             priority over the link read  block on the edge on which W1
        6                                                                       opens or appends to the next one,
                                                                                ``drn_stop`` in the next cycle
                                                                                (``+test=ct_leave_on_open``)
CR-4    the model runs could not show    medium    ``make model`` runs          ``make model``                      passes
        finding 1 as specified: no                 ``pointer_cut_rsv0`` and     ``pointer_cut_rsv0`` (fails as it
        listed size ran                            ``pointer_cut_rsv1`` at the  must) and ``pointer_cut_rsv1``
        ``pointer_cut_rsv0`` with the              size of finding 1 with the
        deadlock check on, and "passes             deadlock check on, and the
        at R = 1" was not run                      specification lists each
                                                   run's size
CR-5    the utilization figures          medium    utilization defined once     ``make VARIANT=final part-synth``:  passes
        disagree: the base's 53.4%                 (cells after the scan swap   2,823.7 um2 of cells
        against the requirements' near             plus macros, over the
        51%, and the estimate's margin             outline); final revision
        to 55%                                     measured at synthesis:
                                                   54.6%
CR-6    the timing argument for the      medium    the path is named and        ``make VARIANT=final part-synth``:  passes
        address select is wrong: W1's              budgeted (section Pointer    chase at most 26 cells deep;
        address comes through the                  chase with the bypass), and  pob_part-final's classes report
        steering, about 13 levels, and             checked at synthesis and     on sign-off's parasitics:
        the ``nx`` reload runs through             on the routed layout         link read +120.3 ps,
        the link read and the merge                                             SRAM address +130.3 ps at SS
CR-7    the bound ``avail`` >= R + 13    low       bound restated as R + 12     bench: finding 1 at full size       passes
        is one too high: the block the                                          (``pob_top_tb +test=ct_reserve``)
        cursor has left stays in the
        release register for a cycle
CR-8    ``b_tb`` is missing from the     low       ``b_tb`` in the table; the   ``make VARIANT=final part-synth``:  passes
        new-state table and from the               cost measured at synthesis   17,165 cells, 5,685 flops
        cost
CR-9    the change list leaves out the   low       pob_regs and pob_top in the  ``pob_top_tb +test=regs             passes
        top, although ``ID`` lives in              change list                  +rev=final``: ``ID`` reads
        pob_regs                                                                0x0B0B_0002
======  ===============================  ========  ===========================  ==================================  ========

Figures behind the CR rows:

- CR-1 to CR-3: each fix has an RTL assertion, and each was seen to fail on a
  copy of the final revision's RTL with that fix taken out, under a scratch
  bench of streaming batches that is not kept: ``a_copy_next`` without the
  merge of W1's open into ``nx``, ``a_copy_cur`` with ``cur`` taking ``nx``
  unmerged, and ``a_first_opens`` with IDLE blind to a first beat in W1. The
  other new assertions failed the same way on faults of their own:
  ``a_sent_once`` (cursor not advanced after a bypass), ``a_leave_closed``
  and ``a_write_owned`` (the open tail released once read), ``a_eob_last``
  and pob_btab's ``a_free_done`` (``b_cmp`` set by an EOP flag),
  ``a_no_double_free2`` (the cursor's block on the second release),
  ``a_append_here`` (W1's position one high) and ``a_chase_two_beats``.
  ``a_one_owner`` was not seen to fail, because other assertions caught every
  fault tried for it first.
- CR-5, CR-6 and CR-8: ``make VARIANT=base part-synth`` and, after
  ``make rtl-final``, ``make VARIANT=final part-synth``. The specification's
  section Final revision: cut-through gives the counts and depths.
- The base benches on the final revision pass with ``+rev=final``, which
  selects the final revision's expectations (section Bench cases of the final
  revision below).

Bench cases of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case of the specification's section Cases for the benches is a run of
its own, ``+test=ct_*``. The plusarg ``+rev=final`` selects the final
revision's expectations, and ``+rev=base`` or none the base revision's. A run
checks every beat against the data function and the assignment order, every
credit and every status pulse, as the base runs do. ``part_ct_drain``,
``part_ct_long`` and ``top_ct_long`` are case files that the transaction
model writes in its final mode (``python3 model/gen_cases.py
--cut-through``). On the base revision the same runs pass with the base
revision's expectations: a batch leaves only once its EOB beat is stored, and
a head batch longer than its space is truncated.

With ``+rev=final`` the benches also hold the drain to its timing. A beat
sent on ``gc_*`` in cycle t may leave on ``drn_*`` in t+5 at the earliest.
Once a batch has started, ``drn_vld`` may be 0 only while its next beat could
not yet have left that way or ``drn_stop`` was high in the 8 cycles before.
A batch's first beat is due 3 cycles after its grant when stored, else 5
cycles after it was sent, or 6 when it reaches W1 while the drain is in IDLE.
At the top the same bounds are 7 cycles from ``gc_*`` to ``ras_*`` and 5
cycles from the last EOB beat, unless ``ras_rdy`` fell in between. Under these
rules the beats of the bypass table leave exactly in its cycles, which
``+test=ct_bypass`` checks beat by beat at both levels.

=============================================  ======================================  ========  ========
case                                           runs                                    base      final
=============================================  ======================================  ========  ========
batch drained while written, stream_gbps over  ``pob_part_tb +test=ct_drain``,         passes    passes
such batches, handoff_cycles                   ``pob_top_tb +test=ct_stream``
bypass at an empty store, 7 cycles from        ``+test=ct_bypass`` at both levels:     passes    passes
``gc_*`` to ``ras_*``                          the 7-beat table with the grant from 6
                                               cycles before to 5 after beat 0
cluster stalling mid-batch at the head         ``pob_part_tb +test=ct_stall``,         passes    passes
                                               ``pob_top_tb +test=ct_stream``
``drn_stop`` while caught up, back to the      ``pob_part_tb +test=ct_drain``,         passes    passes
bypass                                         ``+test=ct_bypass`` at both levels
two back-to-back beats at a stopped drain      ``pob_part_tb +test=ct_drain``,         passes    passes
(W0 forward)                                   ``pob_part_tb +test=ct_bypass``
5-beat batches by the bypass, two releases a   ``+test=ct_bypass`` at both levels, at  passes    passes
cycle                                          R = 96
head batch longer than the store, long stops,  ``+test=ct_long`` at both levels;       passes    passes
no truncation                                  ``pob_part_tb +test=limits``,
                                               ``pob_top_tb +test=errors``
finding 1 at full size                         ``pob_top_tb +test=ct_reserve``         passes    passes
finding 2 at full size                         ``pob_top_tb +test=ct_reserve``,        passes    passes
                                               ``pob_part_tb +test=ct_long``
reset in mid-stream, then an access in the     ``+test=ct_reset`` at both levels       passes    passes
first cycle after reset
a block opened two blocks ahead of the cursor  ``pob_part_tb +test=ct_third_block``    passes    passes
(CR-1)
back-to-back batches with a 0-cycle gap        ``+test=ct_back_to_back`` at both       passes    passes
(CR-2)                                         levels
the EOB beat in W1 while the drain is in P1    ``pob_part_tb +test=ct_eob_in_prep``    passes    passes
or P2 (CR-2)
the cursor leaving a block as W1 opens the     ``pob_part_tb +test=ct_leave_on_open``  passes    passes
next one or appends to ``pf`` (CR-3)
=============================================  ======================================  ========  ========

``+test=ct`` runs every ct case of its level one after the other. The CR
cases are placed by the cycles of the specification's drain states and are
swept over a range of offsets around them; the benches cannot see inside the
design, so that they reach the state named is argued, not observed. The top
covers CR-1 and CR-3 only through its other runs.

Runs: every base and ct run of both levels in the simulator, on the base
revision and, with ``+rev=final``, on the final revision (``eco/cut_through.patch``
applied to a copy of ``rtl/``), and the same runs in sign-off's bench check
(``signoff run CONFIG --only design,bench``) with design descriptions that
list them. Every run passed.

Each case was seen to fail once on a broken expectation, by a run with
``+rev=final`` on the base revision, where cut-through is absent. The part
cases fail on the first beat of a batch that was due and had not left
(ct_drain, ct_bypass, ct_reset, ct_third_block, ct_eob_in_prep and
ct_leave_on_open), on a stalled head with none of its beats out (ct_stall),
on ``sts_trunc`` (ct_long), and on a batch whose EOB beat was never released
because no earlier beat left (ct_back_to_back). The top cases need the ID
check taken out for this, in a copy outside the tree. ct_stream and
ct_back_to_back then fail on a late first beat, ct_bypass on the first beat
of the table (cycle 242, expected 229), ct_long and ct_reserve on a truncated
head, and ct_reset because the head was sent whole before it left.

5. Reset fix
------------

The reset fix (project specification, section Reset), first made as revision
eco1 and now part of the base and final revisions, was reviewed from the
changed specification alone, by a reviewer who had no part in the change.
The review worked each domain's reset alone at each phase of a
register transfer, the first and last reset edge at ``asg_rdy``, ``ras_vld``
and every ``gcN_crd`` with a transfer offered, a reset in mid cut-through
stream, ``rst_n`` at the minimum length and one cycle less, and power-up.
The cases that showed no fault were the edge table, the port edges, the
minimum length (18.9 ns needed, 20 ns given) and power-up. Each finding below
is fixed in the specification and the interface, and none changes the RTL. A
row whose case no run reaches is open.

======  ===============================  ========  =============================  ========================================  ========
id      failing case                     severity  fix                            test or run                               state
======  ===============================  ========  =============================  ========================================  ========
ER-1    A core reset alone freezes       medium    specification: the stopped     ``make reset-faults REV=eco1``,           passes
        ``reg_clk`` with ``busy`` and              clock's last edge comes at     ``pob_top_tb +test=reset_core``. Its 48
        ``ack_s2`` at 1. Run again soon            least one period before        core resets stepped through a write
        after the rise, ``reg_clk``                ``rst_n`` falls, and its next  freeze ``reg_clk`` with the access made
        drops ``busy`` before the core             no earlier than 20 ns after    or with ``reg_ack`` at 1, five of them
        repeats the write, which is                ``rst_n`` rises. ``rd_hold``   with ``busy`` and ``ack_s2`` at 1, and
        lost although ``reg_ack`` rises            is listed. None in the RTL     the write holds after the reset. Its
        after the reset. ``rd_hold`` is                                           clock stops are shorter than the rule
        not listed                                                                (below), and no read crosses a core
                                                                                  reset
ER-2    A register reset alone while     medium    specification: the clock rule  No test covers it, because dropping a     open
        the core has seen a request                of ER-1, under which a held    request breaks a rule of the host, which
        that the host then drops. The              request is taken again before  the bench's host keeps.
        core makes the access with the             ``clk`` runs. The outcome of   ``pob_top_tb +test=reset_reg`` holds its
        fields loaded in reset, and no             a dropped request is stated.   request through eight resets in this
        ``reg_ack`` follows. A new                 None in the RTL                phase, but runs ``clk`` again 10 to 15.6
        request right after the reset                                             ns after the rise, earlier than the
        races that access for the                                                 clock-stop rule
        fields
ER-3    A reset of the register domain   medium    specification: once            No test covers it, because it is a rule   open
        with ``reg_ack`` at 1 and                  ``reg_ack`` has risen, the     of the host. The bench's host lowers
        ``reg_req`` not yet lowered                host lowers ``reg_req``        ``reg_req`` half a ``reg_clk`` cycle
        clears ``reg_ack``. The request            before ``rst_n`` falls, or     after it sees ``reg_ack``. In ten resets
        still held after the reset is              the access counts as a new     of ``reset_min`` and ``reset_reg`` the
        taken again, with a second                 request, made again with a     reset clears ``reg_ack`` with
        access and a second ``reg_ack``            second ``reg_ack`` (section    ``reg_req`` at 1, and ``reg_req`` is low
                                                   Reset, interface's register    before the port leaves reset
                                                   port rows). None in the RTL
ER-4    A write of ``CTRL.en`` held      medium    specification: the repeat is   No test covers it, because it is a rule   open
        across a reset of the core is              stated, and software writes    of the software. Every run writes
        made again after it and sets               ``CTRL.en`` after the          ``CTRL.en`` after a reset has ended, and
        ``CTRL.en`` while a cluster may            clusters have left reset       the writes held across a reset are to
        still be in reset. That                    (section Reset, interface).    ``CFG_RSV``
        cluster's credits are lost, and            None in the RTL
        its oldest batch never drains
ER-5    A write of 1 to ``ERR_TOP`` or   medium    specification: stated as the   No test covers it, because it is a rule   open
        ``ERR_PART`` held across a                 exception to a repeated        of the software. No run writes an error
        reset is made twice and clears             write, and software reads the  register across a reset
        an event logged between the two            error registers after a reset
        writes                                     (section Reset, interface).
                                                   None in the RTL
ER-6    Edge counts after the reset. A   low       specification: a beat is       ``make reset-tests REV=eco1``,            passes
        beat on the 5th edge after the             taken from the 5th edge, as    ``pob_top_tb +test=reset_first``: the
        rise is taken, yet that edge is            in the RTL, because the        first assignment on the 6th edge after
        a partition reset edge. The 3rd            partition's input register     the rise, and a beat on the 5th edge
        ``reg_clk`` edge holds only                samples ``gcN_vld`` one edge   counted, one on the 4th not. The held
        while the core's acknowledge is            ahead of its logic, so beats   requests of ``reset_first`` and
        0. A late synchroniser adds one            from the 5th edge after the    ``reset_min`` are taken on the 3rd
        edge to each count                         fall to the 4th after the      ``reg_clk`` edge, which the bench does
                                                   rise are ignored. The 3rd      not check. No run reaches a late
                                                   ``reg_clk`` edge is given for  synchroniser
                                                   a reset of both domains, and
                                                   for one domain by phase. Each
                                                   count may be one higher. None
                                                   in the RTL
ER-7    A host that keeps ``reg_req``    low       specification: the take        No test covers it. The bench's host       open
        high for cycles after                      condition as in the RTL,       lowers ``reg_req`` half a ``reg_clk``
        ``reg_ack``. Under the text's              ``reg_req`` at 1 with          cycle after it sees ``reg_ack``, and no
        condition (``ack_s2`` at 0) the            ``busy``, ``reg_ack`` and      run keeps it high longer
        port would take the request                ``ack_s2`` at 0 (section
        again                                      pob_regs). None in the RTL
ER-8    IDLE's empty cursor does not     low       specification: IDLE writes     ``pob_part_tb +test=reset +rev=eco1``:    passes
        name ``rv``. A stale ``rv`` of             ``rv`` (0 for an empty         two of its three resets while draining
        1 after a reset in mid-stream              cursor) and ``a_j`` with the   come with ``rv`` at 1, and the next
        would send an old beat as the              cursor (sections Start of the  batch starts with no block. A copy of
        first beat of the next batch               head batch, Reset in           the drain whose IDLE keeps ``rv`` at 1
                                                   mid-stream). None in the RTL   fails it, with a stale beat as the first
                                                                                  of the next batch. The ``ct_reset`` runs
                                                                                  reset with ``rv`` at 0
ER-9    If the banks of ``asg_rdy`` and  low       specification: ``asg_rdy``,    ``make reset-faults REV=eco1``,           passes
        ``ras_vld`` were gated, their              ``ras_vld`` and ``crd_q`` are  ``pob_top_tb +test=reset_ports``: the
        gates would be closed on the               clocked by ``clk`` itself,     three ports are 0 on every reset edge of
        3rd and 4th edges after the                behind no clock gate (section  six resets in mid-traffic, three of them
        fall, the early clear would not            Reset). None in the RTL        with ``ras_vld`` at 1 on the 3rd edge
        act, and a stalled beat would                                             after the fall. ``ras_rdy`` is 1 there,
        move on the core's first reset                                            so the stalled case is not reached
        edge
ER-10   The ``ras_*`` hold rule has no   low       specification and interface:   No test covers it. ``ras_rdy`` is 1 in    open
        reset exception, yet the early             the hold ends on the 3rd       every reset of the top bench's runs, and
        clear withdraws a stalled beat             ``clk`` edge after ``rst_n``   the bench's hold check is off while
        on the 3rd edge after the fall             falls. None in the RTL         ``rst_n`` is low
======  ===============================  ========  =============================  ========================================  ========

The runs used the RTL and testbenches of commit ``8473bb7``, with the eco1 RTL
from ``make rtl-eco1``, which these fixes leave as it is.
``make reset-tests REV=eco1`` and ``make reset-faults REV=eco1`` ran the five
reset runs of the top testbench in Verilator and in the simulator, with
``reset_min`` also from three random start states, and
``pob_part_tb +test=reset +rev=eco1`` ran in the simulator. Every run passed.
What each run reaches was read from the bench and seen with a monitor of the
register port's and the drain's registers, added to the simulator's run and
not kept. The copy of the drain for ER-8 was also made outside the tree and is
not kept.

The bench's resets of one domain alone do not keep the clock-stop rule.
``reset_core`` holds ``reg_clk`` low from its next falling edge and drops
``rst_n`` on the next falling ``clk`` edge, so the last rising ``reg_clk``
edge comes 2.5 to 6.1 ns before ``rst_n`` falls, where the rule asks for at
least 5 ns. It runs ``reg_clk`` again 21.1 to 24.7 ns after ``rst_n`` rises,
which keeps the rule. ``reset_reg`` holds ``clk`` low from its next falling
edge and drops ``rst_n`` 0.3 ns later, so in its stepped resets the last
rising ``clk`` edge comes 0.86 to 1.41 ns before the fall, where the rule asks
for at least 1.111 ns. It runs ``clk`` again on the 3rd ``reg_clk`` edge after
the rise, 10 to 15.6 ns after it, where the rule asks for at least 20 ns.
Every outcome held in these runs, although the last edge of the stopped clock
comes closer to the fall than the rule allows, and ``reset_reg`` also runs
``clk`` again sooner.

6. Faults seen at the ports of release 1.1
------------------------------------------

Runs at the ports of pob_top found the faults below in the eco1 revision and
the base of release 1.1. Each is mended in the RTL of both revisions, which
are laid out anew, and each has a run of the top testbench that fails on the
release 1.1 RTL and passes now.

======  ===============================  =============================  ========================================  ========
id      failing case                     fix                            test or run                               state
======  ===============================  =============================  ========================================  ========
PF-1    A read in flight when ``rst_n``  ``rd_hold`` has no reset and   ``pob_top_tb +test=reset_read`` (also     passes
        falls is acknowledged with 0     loads only at an access made   the last part of ``+test=reset``): 80
        when ``reg_clk`` takes the       out of reset (section Reset)   reads with the fall stepped through 40
        acknowledge after the core's                                    phases. On the release 1.1 RTL a read of
        first reset edge, which                                         ``ID`` acknowledged 9.75 ns after the
        cleared ``rd_hold``                                             fall returns 0
PF-2    A seq assigned twice to one      a beat joins the oldest open   ``pob_top_tb +test=seq_repeat``: the      passes
        cluster while its first batch    entry of its seq (section      failing input, a pair across the table's
        is open: the lookup ORs two      Arrival of a beat); the        wrap, and 48 pairs on every cluster. On
        entries, both batches finish     assertion ``a_oldest_match``   the release 1.1 RTL ``a_one_match``
        on the first EOB, credits of     replaces ``a_one_match``       fires and cluster 7 holds 17 general
        the wrong class return and the                                  credits
        output hangs
PF-3    The base revision keeps the      the reset fix of eco1 in the   ``make reset-tests reset-faults           passes
        reset faults that eco1 mended    base RTL                       REV=base``, the six reset runs in both
                                                                        simulators
PF-4    Synchronisers are plain flops    every synchroniser is a        ``make top-sync-wrappers``: the search    passes
        found by name patterns, and a    ``pob_sync`` instance, and     on the top's netlist and on four bad
        pattern that matches nothing     the flow stops unless it       copies of its names, each of which must
        is skipped                       finds exactly four             stop it
======  ===============================  =============================  ========================================  ========

7. A fault seen at the ports of release 1.3
-------------------------------------------

A run at the ports of pob_top found the fault below in both revisions of
release 1.3. It is mended in the RTL of both revisions, which are laid out
anew, and the case named in its row fails on the release 1.3 RTL of both
revisions and passes now.

======  ===============================  =============================  ========================================  ========
id      failing case                     fix                            test or run                               state
======  ===============================  =============================  ========================================  ========
PF-5    A one-beat batch, stored and     a batch that is done clears    ``pob_top_tb +test=seq_repeat``, its      passes
        armed when its grant comes, is   the held grant, also one that  last part (alone: ``+test=grant_once``):
        done in the grant's cycle, and   came in that cycle (section    on each cluster a one-beat batch of seq
        the grant stayed held: the       pob_drain)                     s stored before its turn, then s+1 on
        partition's next batch of that                                  another cluster, held back by that
        seq left before its turn on it,                                 cluster, then s again on the first. On
        and the output stopped                                          the release 1.3 RTL the merge's
                                                                        ``a_owner`` fires and the output stops
======  ===============================  =============================  ========================================  ========

8. A layout fault seen in release 1.4
-------------------------------------

A check of release 1.4's final top against the kit's rules found the fault
below. Sign-off's drc passed that layout: the kit's deck drops a spacing
marker on M1 to M3 that touches an edge of another length class, and it
reads a die this large in windows (``doc/flow.rst``, section 13.6). The
fault is mended in the partition's abstract, and both tops are laid out
anew. The run named in the row fails on release 1.4's final top and passes
on both tops now.

======  ===============================  =============================  ========================================  ========
id      failing case                     fix                            test or run                               state
======  ===============================  =============================  ========================================  ========
LF-1    In the final top, ``net12566``   the partition's abstract       ``make top-gaps`` (whole die): on         passes
        ends its M3 wire 14 nm from the  obstructs, as drawn, the       release 1.4's final top it fails with
        M3 pad of a via stack of         metal that stands past its     this one gap, at (572.481, 140.424) um;
        ``u_part3`` that stands 17 nm    outline above the supply       on both tops of release 1.5 it finds
        past the partition's north       rails: the via stacks on the   none. The router's checker on release
        edge, at (572.481, 140.424) um,  rails of its north and south   1.4's routed final top reports that
        against the kit's 18 nm          edges (``doc/flow.rst``,       spacing against ``u_part3`` with the
        (M3.S.1) and 31 nm between two   section 11), so the top's      new abstract, and nothing with the old
        line ends (M3.S.4-5); the old    router spaces its wires from
        abstract obstructed the          them
        partition only up to its
        outline
======  ===============================  =============================  ========================================  ========

9. A layout fault seen in release 1.5
-------------------------------------

The short-edge gap check, once held to every spacing rule of the kit's
design rule manual on M1 to M3 (``doc/flow.rst``, section 13.6), failed
release 1.5's layouts on the case below. Sign-off's drc passed them, for
the reason given in section 8. The router now follows the manual's rule on
M3, and both revisions are laid out anew at both levels. The run named in
the row fails on release 1.5's four layouts and passes on those of release
1.6.

======  ===============================  =============================  ========================================  ========
id      failing case                     fix                            test or run                               state
======  ===============================  =============================  ========================================  ========
LF-2    M3 wires 21 nm from the 34 nm    every stage reads the          ``make part-gaps`` and ``make top-gaps``  passes
        ends of the power grid's 90 x    technology LEF with a second   (whole die): on release 1.5 they fail
        34 nm M3 via pads, against the   M3 end-of-line rule, 25 nm     with 1,030 and 1,075 such gaps in a
        manual's 25 nm between an edge   from any edge under 37 nm      partition (base, final) and 10,088 and
        of 36 nm or less and a longer    (``flow/common/stage.tcl``),   10,454 in the tops, each at 21 nm; on
        one (S.2); the technology LEF    so the router spaces its       release 1.6 they find no gap of any
        takes only an edge under 25 nm   wires from those pad ends      class at either level
        as a line end and spaced these
        by 18 nm
======  ===============================  =============================  ========================================  ========
