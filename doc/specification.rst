Thunersee-POB: project specification
=====================================

Thunersee-POB puts the primitive batches of eight geometry clusters back into
API order for one raster engine. Each cluster writes its batches into a
partition of its own over a credit link. The batch distributor tells the top
which cluster holds each sequence number, and the top grants the partitions in
that order and merges their drain buses onto one output of a beat a cycle.

The block implementation specification (the requirements) governs this page,
and its targets stand wherever the two differ. The Python transaction model
(``model/pob_model.py``) is the executable form of the rules for order,
credits, reserve and errors. This page states the base revision unless a rule
names the final one.

Levels and names
----------------

The block is hardened at two levels. ``pob_part`` is hardened once and placed
eight times in ``pob_top`` as ``u_part0`` to ``u_part7``, west to east.
Partition N serves cluster port N. ``u_part4`` to ``u_part7`` are mirrored
copies (MY), so that the drain edge of every partition faces the centre of the
strip.

=========  ===================  ==============================================
level      instances            contents
=========  ===================  ==============================================
pob_top    one                  pob_asg, pob_hoo, pob_merge, pob_regs, the
                                pob_pipe stations, the reset synchronisers and
                                the eight partitions
pob_part   u_part0 to u_part7   pob_ingress, pob_wstage, pob_btab, pob_alloc,
                                pob_credit, pob_drain, pob_store and four
                                fakeram_256x128 SRAMs
=========  ===================  ==============================================

Each unit has a folder of its own under ``rtl/``, and the package ``pob_pkg``
holds the parameters of section 2. The clock gate (``pob_cg``) and the
register station (``pob_pipe``) are shared wrappers. The sections Partition
units and Top units describe every unit.

There are two revisions, base and final, and each is a sign-off variant
(``pob_part-base``, ``pob_top-final`` and so on). The base revision is built.
The final revision adds cut-through, in which the head batch streams while its
cluster is still writing it. Both revisions have the same ports, outline, pins
and SRAM placement.

1. Terms
--------

- Beat: 272 bits, ``data[255:0]`` and ``sb[15:0]``.
- Sideband: ``sb = {eob, eop, seq[13:0]}``. ``sb[15]`` is end of batch,
  ``sb[14]`` end of packet, ``sb[13:0]`` the batch sequence number.
- Batch: the beats of one sequence number, sent by one cluster. Its last beat
  has ``eob = 1``. ``eop`` is carried through and not interpreted.
- Block: 4 slots of the store, 2 in each bank (rows ``2b`` and ``2b+1``).
  The store holds 128 blocks (512 beats).
- R: ``cfg_rsv`` of a partition, in blocks; reset value 32, range 8 to 96.
- Head of order: the oldest assigned batch not yet fully delivered on ``ras_*``.
- Oldest unfinished batch of a cluster: the oldest batch assigned to that
  cluster whose EOB beat the cluster has not yet sent.
- Cycle: one period of ``clk`` (1.111 ns).

2. Parameters (package ``pob_pkg``)
-----------------------------------

=============  ========  ==============================================
name           value     meaning
=============  ========  ==============================================
``NB``         48        open batches per cluster (16 to 48; set from
                         the first synthesis, see the README)
``SEQW``       14        sequence-number bits
``DW``         256       data bits a beat
``SBW``        16        sideband bits a beat
``NPART``      8         partitions and clusters
``NBLK``       128       blocks a partition
``RSV_DEF``    32        reset value of ``cfg_rsv``
``RSV_MIN``    8         least ``cfg_rsv``
``RSV_MAX``    96        largest ``cfg_rsv``
``CRD_RSV``    16        reserved credits kept outstanding
``CRD_GEN``    16        most general credits outstanding
``S``          4         scan chains a partition (section Scan chains)
``NT``         8         scan chains of the top's own flops
``NC``         40        scan ports of the top, 8*S+NT
=============  ========  ==============================================

3. Ports of pob_top
-------------------

Every output comes from a flop. Every valid/ready input lands in a skid buffer
of two entries. No combinational path runs from an input to an output.

==================  =====  ====  =======  ==========================================
port                dir    bits  clock    budget (requirements, Targets)
==================  =====  ====  =======  ==========================================
clk                 in     1     -        core clock, 1.111 ns
reg_clk             in     1     -        register-port clock, 5.0 ns, asynchronous
rst_n               in     1     async    low active; synchronised in each domain
gcN_vld, N=0..7     in     1     clk      input 445 ps
gcN_data            in     256   clk      input 445 ps
gcN_sb              in     16    clk      input 445 ps
gcN_crd             out    2     clk      output 610 ps
asg_vld             in     1     clk      input 500 ps
asg_seq             in     14    clk      input 500 ps
asg_cl              in     3     clk      input 500 ps
asg_rdy             out    1     clk      output 500 ps
ras_vld             out    1     clk      output 500 ps
ras_data            out    256   clk      output 500 ps
ras_sb              out    16    clk      output 500 ps
ras_rdy             in     1     clk      input 500 ps
reg_req             in     1     reg_clk  input 2.5 ns
reg_wr              in     1     reg_clk  input 2.5 ns
reg_addr            in     10    reg_clk  input 2.5 ns
reg_wdata           in     32    reg_clk  input 2.5 ns
reg_ack             out    1     reg_clk  output 2.5 ns
reg_rdata           out    32    reg_clk  output 2.5 ns
scan_en             in     1     -        shift mode at 1; functional mode at 0
scan_in             in     NC    -        shift mode only
scan_out            out    NC    -        tied low in the RTL; stitched in layout
==================  =====  ====  =======  ==========================================

Scan port ``scan_in[p*S + k]`` feeds chain ``k`` of partition ``p``;
``scan_in[8*S + k]`` feeds chain ``k`` of the top's own flops.
The port delays count from the mean clock arrival at the registers.

4. Ports of pob_part
--------------------

Every port is registered at the partition edge: each input goes into a flop
before any logic, and each output comes from a flop.

==============  =====  ====  ==========================================
port            dir    bits  meaning
==============  =====  ====  ==========================================
clk             in     1     core clock
rst_n           in     1     synchronous, low active, already synchronised
scan_en         in     1     scan shift enable
scan_in         in     S     scan chain inputs
scan_out        out    S     scan chain outputs (tied low in the RTL)
gc_vld          in     1     a beat from the cluster
gc_data         in     256   its data
gc_sb           in     16    its sideband
gc_crd          out    2     [0] general, [1] reserved credit pulse
ann_vld         in     1     announcement of a batch of this cluster
ann_seq         in     14    its sequence number
gnt_vld         in     1     grant: this batch is now head of order
gnt_seq         in     14    its sequence number
drn_vld         out    1     a drained beat
drn_data        out    256   its data
drn_sb          out    16    its sideband, rebuilt
drn_stop        in     1     the merge asks the drain to stop issuing reads
cfg_en          in     1     enable (register CTRL.en)
cfg_rsv         in     7     R, already clamped to 8..96
sts_beat        out    1     pulse: a beat arrived (stored, dropped or
                             discarded)
sts_drop        out    1     pulse: a beat was dropped (its seq not open,
                             or no credit of its class outstanding)
sts_trunc       out    1     pulse: a beat was discarded by truncation
==============  =====  ====  ==========================================

``cfg_*`` and ``sts_*`` are single-cycle paths: the top carries them through
register stations, and their latency does not matter.

5. Cluster link and credits
---------------------------

5.1 The link
~~~~~~~~~~~~

- At most one beat a cycle (``gcN_vld``). A beat needs a credit.
- ``gcN_crd[0]`` is a general credit pulse, ``gcN_crd[1]`` a reserved credit
  pulse; each is worth one beat. Both may pulse in one cycle.
- A beat of the cluster's oldest unfinished batch spends a reserved credit.
  Every other beat spends a general credit. The partition judges the class of
  a beat the same way, from its open-batch table in announcement order.
- A cluster leaves reset with no credits. The block sends no credit while
  ``cfg_en`` is 0. Software sets ``CTRL.en`` after every cluster has left
  reset. (Second review, case 5.)
- A cluster sends the first beat of a batch at least 16 cycles after the
  distributor has dispatched it; the distributor writes the assignment first.

5.2 Credit accounting in a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition counts:

- ``free``: blocks on the free list;
- ``out_g``, ``out_r``: general and reserved credits outstanding;
- one kept block, held back for the EOB beat of a truncated batch.

``avail = free - out_g - out_r - 1`` is the number of free blocks that back no
credit. Every outstanding credit is backed by one whole free block, because a
beat may open a new block whatever batch it carries and whatever bank it lands
in. This settles second review case 2: sixteen one-beat batches need sixteen
blocks, and each of their credits has one.

In each cycle, with ``cfg_en`` at 1:

- a reserved credit goes out if ``out_r < CRD_RSV`` and ``avail >= 1``;
- a general credit goes out if ``out_g < CRD_GEN`` and, after both pulses of
  the cycle, ``avail >= R + (CRD_RSV - out_r)``. General credits therefore
  never take the unbacked free store below R blocks plus what the reserved
  pool lacks of 16.

When ``cfg_rsv`` rises, no general credit goes out until the condition holds
again. When it falls, the condition eases at once; no credit is ever issued
without a block behind it.

The reserved pool holds 16 credits outstanding while 16 unbacked blocks
exist, which covers the credit round trip at one beat a cycle. It falls below
16 as blocks run out.

5.3 Arrival of a beat
~~~~~~~~~~~~~~~~~~~~~

In ingress stage I1 the beat's seq is looked up among the open entries of the
table (entries announced and not yet complete).

1. Not open: the beat is dropped. It counts as a general beat: ``out_g``
   falls by one if it is above 0 (its credit is returned), ``sts_drop``
   pulses, ``sts_beat`` pulses. A cluster that spent a reserved credit on
   such a beat leaves ``out_r`` one high until reset; that cluster has
   broken the link rules already.
2. Open, and its class has no credit outstanding: dropped, ``sts_drop``.
3. Otherwise ``out_g`` or ``out_r`` falls by one and the beat is written,
   unless the truncation rule discards it.

5.4 Reserve and truncation (base revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R is a floor, not a ceiling: reserved credits may use any unbacked free block.
A cluster that works one batch at a time can therefore fill the store up to
the blocks that back its outstanding general credits.

The oldest unfinished batch H of a partition is truncated only when all of
these hold (second review, case 1):

- H is head of order (the partition has its grant);
- no older batch remains in the partition (H is the drain head);
- ``avail <= 0`` and ``out_r = 0``: no block can back a new credit, and no
  reserved credit is in flight.

Otherwise the partition withholds credits and waits: older complete batches
drain and free their blocks.

While H is truncated:

- each non-EOB beat of H is discarded (``sts_trunc``), and its reserved
  credit is returned;
- one reserved credit at a time is outstanding for H, backed by the kept
  block, so the cluster can finish the batch;
- the EOB beat of H is written, into a free slot of H's tail block if the
  bank allows, else into the kept block; H is then complete and drains
  truncated, ending in its EOB beat;
- the sticky error ``ERR_PART.trunc`` of the partition is set by the first
  discarded beat.

Truncation lasts until the EOB beat of H arrives, even if ``avail`` rises
again meanwhile.

In the base revision the EOB beat of a truncated batch always finds a slot in
its tail block. Truncation starts only when ``avail`` stays at 0 after a beat
of H has landed: a beat that lands in a tail slot returns its backing block
and raises ``avail``, so the last beat before truncation opened a new block,
and the drain is idle while H is unfinished. The kept block is a guard that
the base revision never uses; the final revision's cut-through may.

The block never hangs on a long batch.

Guaranteed batch length: a batch is stored whole if it has at most 2R beats
(second review, case 3). Bank steering can close a block after 2 beats, so R
blocks hold at least 2R beats, not 4R. A cluster that never interleaves fills
4 slots a block only while the drain is idle.

6. Assignment and ordering
--------------------------

- The distributor writes ``(asg_seq, asg_cl)`` over ``asg_vld``/``asg_rdy``.
  A transfer happens in a cycle with ``asg_vld`` and ``asg_rdy`` both at 1.
- ``asg_rdy`` is registered. An assignment counts against the FIFO and its
  cluster as it enters the skid buffer. ``asg_rdy`` is 0 while the FIFO or any
  cluster's table has two or fewer free entries, counting the skid buffer.
- The first assignment after reset sets the expected seq. A later seq that is
  not the expected one sets sticky ``ERR_TOP.seq_gap``; the expected seq then
  becomes ``asg_seq + 1``. Sequence numbers wrap at 2^14.
- The FIFO holds 128 entries of ``{seq[13:0], cl[2:0]}`` (17 bits), in flops.
  The grant carries the seq at the FIFO head (second review, case 6).
- The top sends each accepted assignment to its partition as an announcement
  (``ann_vld``, ``ann_seq``) within 4 cycles of its entry into the skid buffer.
- The partition opens a table entry for each announcement, in order.
  It never receives more than NB open entries.
- The head of order is the FIFO head. The top grants its partition once
  (``gnt_vld``, ``gnt_seq``), watches the merge for that batch's EOB beat, then
  pops the FIFO and grants the next head.
- A partition drains its drain head only when granted with that seq and, in
  the base revision, when the batch is complete (its EOB stored).
- An entry is freed in the partition when its EOB beat leaves the drain, and
  at the top when its EOB beat enters the merge. The per-cluster count at the
  top falls then.

7. Store, allocator and drain (pob_part)
----------------------------------------

- Two banks, beat-interleaved. A bank is two ``fakeram_256x128`` side by side
  (``u_b0_lo``/``u_b0_hi``, ``u_b1_lo``/``u_b1_hi``): bits 127:0 in ``_lo``,
  255:128 in ``_hi``. A bank row is ``{block[6:0], slot[0]}``.
- Each cycle the drain reads at most one bank and a write takes the other
  (DR-1). A write never waits for a bank. When the drain is idle, the write
  takes the bank with fewer used slots in its batch's tail block, bank 0 on a
  tie.
- A write goes into a free slot of its batch's tail block in its bank. When
  that bank's two slots are used (or the batch has no block yet), the write
  opens a new block from the free list, and the old tail links to it.
- The link table holds, for each block: next block (7 bits), the bank of each
  of its up to 4 beats in write order (4 order bits), the number of beats
  (1 to 4), and 4 EOP flags. It is in flops. The SRAMs hold data only.
- ``wd_in`` is one shared bus a bit half: ``u_b0_lo`` and ``u_b1_lo`` take
  the same 128 bits, and only the written bank has ``we_in`` at 1.
- The drain reads one beat a cycle from the head of a granted, complete
  batch, in write order, following the order bits and the next pointers. The
  chase (link-table read, address select, SRAM address setup) takes one
  cycle, with no multicycle exception. A block is released to the free list
  after its last beat is read. One allocation and one release a cycle.
- The drain rebuilds the sideband: seq and eob from the table (eob on the
  batch's last beat), eop from the link table.
- ``drn_stop`` (registered at the edge) stops the drain issuing reads; the
  beats already read still leave. The merge's skid buffer absorbs them.

8. Top datapath
---------------

- pob_merge registers the eight drain buses, selects the owner's one-hot by
  AND-OR, and feeds an output skid buffer and the ``ras_*`` registers.
  ``ras_*`` follow valid/ready: a beat moves when ``ras_vld`` and ``ras_rdy``
  are both 1, and ``ras_*`` hold while ``ras_vld`` is 1 and ``ras_rdy`` 0.
- The merge's skid buffer is deep enough for the ``drn_stop`` round trip; a
  bench assertion shows that it never overflows.
- Latency from a head advance (E0) to ``ras_vld`` of that batch's first beat
  is 5 cycles without contention (section Latency and throughput). The head advances
  when the EOB beat of the head batch enters the merge's input register.

9. Register port
----------------

9.1 Protocol
~~~~~~~~~~~~

Four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``
   stable; they stay stable until ``reg_ack`` rises.
2. The block completes the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``; the block then lowers ``reg_ack``.
4. The host starts no request while ``reg_ack`` is 1.

Inside, a request toggle crosses into ``clk`` through a two-flop synchroniser;
the request fields are held in ``reg_clk`` registers and read in ``clk`` only
after the toggle arrives (qualified). The read data is held in a ``clk``
register, and an acknowledge toggle returns the same way.

9.2 Register map
~~~~~~~~~~~~~~~~

``reg_addr`` is a word address. Unmapped addresses read 0 and ignore writes.

===========  ==============  ====  =========================================
address      name            kind  contents
===========  ==============  ====  =========================================
0x000        CTRL            RW    bit 0 ``en``; reset 0
0x001        ID              RO    0x0B0B_0001 (block id, base revision)
0x002        ERR_TOP         W1C   bit 0 ``seq_gap``
0x003        ERR_PART        W1C   bit 2p ``drop``, bit 2p+1 ``trunc`` of
                                   partition p
0x008+p      CFG_RSV[p]      RW    bits 6:0, R of partition p; reset 32;
                                   the whole 32-bit word is compared: a write below 8
                                   stores 8, above 96 stores 96
0x010+p      BEATS_IN[p]     RO    beats arrived at partition p (32 bits, wraps)
0x018+p      BATCHES_OUT[p]  RO    batches of cluster p delivered (EOB on ras)
0x020        BEATS_OUT       RO    beats delivered on ``ras_*``
0x021        STALL_CYCLES    RO    cycles with ``ras_vld`` 1 and ``ras_rdy`` 0
0x028+p      DISCARDS[p]     RO    beats dropped or discarded at partition p
===========  ==============  ====  =========================================

W1C: writing 1 to a bit clears it; an event in the same cycle wins.
Counters and sticky bits reset to 0. p runs from 0 to 7.

10. Errors
----------

============================  =============================  =================
case                          what the block does            seen as
============================  =============================  =================
seq gap on the assignment     re-bases, keeps going          ERR_TOP.seq_gap
beat with seq not open        drops it, returns its credit   ERR_PART.drop,
                                                             DISCARDS[p]
beat without credit of its    drops it                       ERR_PART.drop,
class                                                        DISCARDS[p]
head batch longer than its    truncates it (5.4)             ERR_PART.trunc,
space                                                        DISCARDS[p]
============================  =============================  =================

11. Clocks, reset and scan
--------------------------

- ``rst_n`` is synchronised into each domain by two flops; the core reset is
  retimed through stations to each partition. Every flop has a synchronous
  reset or none.
- Clock gates are ``ICGx1_ASAP7_75t_R`` cells instantiated through
  ``pob_cg``, one per register bank, with SE on ``scan_en`` and the enable
  ORed with the domain's synchronised reset (DR-6). At least 85% of flops sit
  behind a gate.
- Scan ports stand in the RTL, outputs tied low; chains are stitched in layout.

11.1 Reset
~~~~~~~~~~

``rst_n`` is one pin, low active and asynchronous. Two flops synchronise it
into each domain (``rs_c`` on ``clk``, ``rs_r`` on ``reg_clk``). In ``clk``
the synchronised reset passes two stations to the top's core logic and to
each partition, which retimes it once more. Counting the rising edges of a
domain's clock after a change of ``rst_n``, the logic is in reset on these
edges:

==================  ===========================  ====================
logic               first reset edge             last reset edge
==================  ===========================  ====================
top core (clk)      5th after ``rst_n`` falls    4th after it rises
partitions (clk)    6th after it falls           5th after it rises
pob_regs (reg_clk)  3rd after it falls           2nd after it rises
==================  ===========================  ====================

A reset clears every flop that has a reset, in both domains, and opens every
clock gate. The store, the link table and the request fields are not cleared
and are written before they are read.

While the logic behind a port is in reset, the port accepts nothing:
``asg_rdy``, ``ras_vld`` and ``gcN_crd`` are 0 at every reset edge of the
logic that drives them, and a request on the register port is not taken.
A beat that reaches a partition on one of its reset edges is ignored and not
counted. After the reset, ``asg_rdy`` rises so that the first assignment is
taken on the 6th ``clk`` edge after ``rst_n`` rises, a beat is taken from the
5th edge on, and a request held on the register port is taken on the 3rd
``reg_clk`` edge. Note that the base revision misses the rule at the first
reset edge: ``asg_rdy``, ``ras_vld`` and ``gcN_crd`` still show the value
loaded on the edge before it (``pob_top_tb +test=reset_ports``).

Register access and reset. The host holds ``reg_req`` until ``reg_ack``
rises. If ``reg_ack`` rises before ``rst_n`` rises, the access took place
before the reset, and a core reset then clears what it wrote. Otherwise the
block takes the held request again after the reset, the access takes effect
once the core has left reset, and ``reg_ack`` rises after the reset. A write
may so be performed twice, which leaves the same value in every register.

Reset of one domain alone. Because ``rst_n`` is one pin, a domain is reset
alone only while the other domain's clock is stopped. A reset of the core
alone must clear the core's registers (``CTRL``, ``CFG_RSV``, counters,
errors) and leave the register port's ``reg_clk`` side as it was. A reset of
the register domain alone must leave every core register as it was. In
neither case may the reset itself perform a register access or raise
``reg_ack``. The base revision misses both rules: its request and
acknowledge toggles are reset on one side only, so after an odd number of
accesses the core repeats the last access (for example the write of
``CTRL.en``) or ``reg_ack`` rises with ``reg_req`` low (``pob_top_tb
+test=reset_core`` and ``+test=reset_reg``).

Minimum lengths. ``rst_n`` must be low for at least 20 ns (4 ``reg_clk``
periods, 18 ``clk`` periods). The bound comes from the register port: the
``reg_clk`` side must have cleared its request toggle before the ``clk`` side
leaves reset and samples it again. The ``reg_clk`` side is in reset at the
latest 4 periods (20 ns) after the fall, allowing one edge lost to
metastability. The ``clk`` side samples the toggle first on the 5th edge
after the rise, at least 4 periods (4.4 ns) later, of which one period is
kept as margin for its synchroniser, so the low time must be at least
20 - 3.3 = 16.7 ns. This length also gives every ``clk`` flop at least 14
reset edges and every ``reg_clk`` flop at least 2, which covers the two
stations to the partitions and the partition's own retiming flop. A
partition's own ``rst_n`` must be low for at least 2 cycles, because its
assertions read the state of the last reset edge. Testbenches:
``pob_top_tb +test=reset_first`` and ``+test=reset_min``, the latter with
the reset stepped through every ``clk`` cycle of a register write and from
random start states (``make reset-tests``).

12. Figures and how the bench measures them
-------------------------------------------

- ``stream_gbps = 256 * beats / (cycles * period_ns)``, from a batch's first
  output beat to its last, with the batch stored and ``ras_rdy`` high. The
  bench prints the least over the run. Target: at least 230.
- ``handoff_cycles``: cycles from a batch's EOB beat on ``ras_*`` to the next
  batch's first beat, with that batch stored and ``ras_rdy`` high. The bench
  prints the largest. Target: at most 8.
- ``stream_total_gbps``: beats over cycles of the whole stream, for
  information (DR-11).

Partition units
---------------

A beat enters at the north edge, passes ingress and the write stage, and is
written into the store at the end of its third cycle in the partition. The
drain reads it back once its batch is complete and granted.

=============  ===========  ================================================
unit           instance     function
=============  ===========  ================================================
pob_ingress    u_ingress    cluster port registers, lookup and class
pob_wstage     u_wstage     two staging registers, bank steering, block
                            opening
pob_btab       u_btab       open-batch table and its pointers
pob_alloc      u_alloc      free list and link table
pob_credit     u_credit     credits, reserve and truncation
pob_drain      u_drain      grant, pointer chase, read issue, drain port
pob_store      u_store      pin steering of the four SRAMs
=============  ===========  ================================================

The write path, for a beat on ``gc_*`` in cycle t:

=====  ======  ========  ====================================================
cycle  stage   register  what happens
=====  ======  ========  ====================================================
t+1    I1      I0        lookup among the open entries, class, credit
                         return, drop or discard
t+2    W0      W0        tail block and used slots of the batch read from
                         the table
t+3    W1      W1        bank chosen, a block opened if needed, and the SRAM,
                         the link table and the table written at the end of
                         the cycle
=====  ======  ========  ====================================================

pob_ingress
~~~~~~~~~~~

The I0 registers take the cluster port at the north edge. The valid flop
samples ``gc_vld`` in every cycle. The data and sideband registers load only
while a credit of either class is outstanding, because a beat that comes with
no credit out is dropped whatever it carries.

In I1, the next cycle, the beat's seq is compared with every open entry of the
table (a CAM of NB entries). An assertion holds the match to one entry at
most. The beat is of reserved class when its entry is the oldest unfinished
batch, and of general class otherwise. Section 5.3 gives the outcome. The
credit of an accepted beat, and the general credit of a beat whose seq is not
open, return to pob_credit in I1.

An accepted EOB beat sets ``fin`` of its entry. When that entry is the oldest
unfinished batch, the table moves the pointer on the same edge, so a beat of
the next batch in the following cycle is classed by the new pointer.
``sts_beat``, ``sts_drop`` and ``sts_trunc`` come from registers and pulse in
the cycle after I1.

pob_wstage
~~~~~~~~~~

The write stage holds a beat for two cycles (W0, W1) and never stalls, so it
holds two beats at most. The credit manager counts them.

In W0 the tail block of the beat's batch and its used slots in each bank are
read from the table. When W1 holds a beat of the same batch, W1's results are
forwarded instead.

In W1 the write takes the bank that the drain does not read in that cycle. The
drain's bank comes from a register, so the steering stays off the pointer
chase. With the drain idle, the write takes the bank with fewer used slots in
the tail block, and bank 0 on a tie. A new block is taken from the allocator
when the batch has none yet or the chosen bank's two slots in the tail block
are used. An assertion holds the write off the bank that the drain reads
(DR-1).

In the final revision the write-to-read bypass leaves from W1.

pob_btab
~~~~~~~~

The table holds NB entries in announcement order, used as a ring.

=========  ====  ====================================================
field      bits  meaning
=========  ====  ====================================================
seq        14    sequence number of the batch
head       7     first block
tail       7     last block
u0, u1     2, 2  slots used in bank 0 and in bank 1 of the tail block
vld        1     announced and not yet drained
fin        1     its EOB beat is accepted (I1)
cmp        1     its EOB beat is stored (W1)
has        1     it has a block
=========  ====  ====================================================

An entry is open while ``vld`` is 1 and ``fin`` is 0. Only the state bits and
the pointers are reset. The other fields are written before they are read.

Three pointers run over the ring:

- the announcement tail, where the next announcement opens an entry;
- the drain head, the oldest entry not yet drained;
- the oldest unfinished entry, the first valid entry without ``fin``, or the
  announcement tail when there is none.

The oldest unfinished pointer is also kept one-hot and as a thermometer, so
that its next value takes an AND, a prefix OR of log2(NB) levels and a choice.
The announcement port is registered at the edge, and the entry opens at the
end of the following cycle. The entry is freed when the drain issues the read
of its EOB beat.

pob_alloc
~~~~~~~~~

The free list is a bitmap of the 128 blocks with a registered next free block
(``nf``), which the bitmap leaves out. ``nf`` is refilled from a find-first
tree of seven levels over the bitmap register, so an allocation reads a
register and the search starts from registers alone. One block can be
allocated (by W1) and one released (by the drain) in every cycle. The free
count includes ``nf``. A released block can be handed out again two cycles
after its release at the earliest.

The link table holds one entry a block in flops: the next block (7 bits), the
bank of each beat in write order (4 order bits), the number of beats less one
(2 bits) and 4 EOP flags. The entries have no reset, because each is written
before the drain reads it. The drain's read port selects the entry of its
prefetch pointer.

pob_credit
~~~~~~~~~~

The credit manager registers ``cfg_en`` and ``cfg_rsv`` at the edge, counts
``out_g`` and ``out_r``, and drives ``gc_crd`` from a register, so a credit
decided in one cycle is on ``gc_crd`` in the next. It issues by the rules of
section 5.2, which the RTL refines in two points:

- ``avail`` also subtracts the beats in W0 and W1. Each has returned its
  credit in I1 and can still open a block in W1.
- An issue reads the counts at the start of the cycle. A return in the same
  cycle counts from the next cycle, which errs on the safe side.

Truncation (section 5.4) also waits until no beat is in I0, W0 or W1. The kept
block stays held from the EOB beat of the truncated batch until that batch has
drained and its last block release is counted. Assertions hold every
outstanding credit and staged beat to a free block, and the kept block to
truncation.

pob_drain
~~~~~~~~~

The drain registers ``gnt_vld``, ``gnt_seq`` and ``drn_stop`` at the edge and
drives ``drn_*`` from its output register. It prepares the drain-head batch as
soon as that batch is complete, then waits for its grant.

=====  ===============================================================
state  what happens
=====  ===============================================================
IDLE   waits for the drain-head entry to be complete
P1     the head block's link entry gives the first read address
P2     the next block's link entry lands in the prefetch registers
ARM    waits for a grant with the batch's seq, held from before or in
       the grant input register
ACT    one read a cycle until the batch's last beat
=====  ===============================================================

The pointer chase takes one cycle, with no multicycle exception. The read
address (bank and row) is a register, built in the cycle before from the link
entries of the current block and of the next one, both held in registers. The
next block's entry is prefetched through the link table's read port while the
current block is read. A closed block holds at least two beats, so the
prefetch has landed before the chase leaves the block, and an assertion holds
this.

A read issued in cycle r is clocked into the SRAM at the end of r. In r+1 the
read data and the rebuilt sideband go to the output register, and ``drn_vld``
is 1 in r+2. The sideband takes seq from the table, eob on the batch's last
beat and eop from the link table. A block is released in the cycle after its
last beat is read. ``drn_stop`` stops new reads one cycle after it reaches the
partition, and the reads already issued still leave.

IDLE, P1 and P2 take three cycles after a batch's last read, so the next batch
of the same partition is armed before its grant can arrive.

In the final revision ARM starts before the batch is complete, the chase stops
at the written tail, and the bypass from W1 enters the output register's data
multiplexer when the store holds none of the batch.

pob_store
~~~~~~~~~

pob_store drives the pins of the four SRAMs and has no registers of its own.
A bank is two ``fakeram_256x128`` side by side, bits 127:0 in ``_lo`` and
255:128 in ``_hi``, and a bank row is ``{block, slot}``. The address of a bank
is the read row when the drain reads that bank and the write row otherwise (a
2:1 multiplexer that sits in the SRAM pair's pin channel). ``wd_in`` is shared
by the two macros of a bit half, and only the written bank has ``we_in`` at 1.
The read data is selected by the bank of the read in flight. An assertion
holds each bank to one access a cycle (DR-1).

Top units
---------

===========  ===========================  ======================================
unit         instances                    function
===========  ===========================  ======================================
pob_asg      u_asg                        assignment skid buffer and FIFO,
                                          admission, seq check, announcements
pob_hoo      u_hoo                        head of order and grant
pob_merge    u_merge                      drain-bus input registers, 8:1 merge,
                                          output skid buffer, ``ras_*``
pob_regs     u_regs                       register port and register block
pob_pipe     u_st_ann, u_st_gnt,          stations in the channels
             g_st[p].u_cfg,
             g_st[p].u_sts,
             g_rst[p].u_st, u_rst_top
===========  ===========================  ======================================

The reset synchronisers (``rs_c`` on clk, ``rs_r`` on reg_clk) stand in
pob_top itself (section 11).

pob_asg
~~~~~~~

A transfer on the assignment link goes into a skid buffer of two entries. The
admission counts are the entries of the skid buffer and the FIFO together, and
the open batches of each cluster. They rise as an assignment enters the skid
buffer and fall when its batch's EOB beat enters the merge. ``asg_rdy`` comes
from a register and is computed from the counts after the current cycle, so
the skid buffer and the FIFO hold 126 entries at most together and a cluster
holds NB - 2 open batches at most (DR-2).

The skid buffer drains one entry a cycle into the FIFO. On the same edge the
seq check runs on the entry and the announcement register is loaded
(``ann_vld`` one-hot by cluster, and ``ann_seq``). The FIFO holds 128 entries
of ``{seq, cl}`` (17 bits) in flops, with one clock gate an entry. Its read
port serves pob_hoo.

An assignment transferred in cycle t is in the skid buffer in t+1 and in the
announcement register in t+2, and its station puts it at the partition ports
in t+3. The limit is 4 cycles, and an assertion in pob_top checks each
announcement against its assignment.

pob_hoo
~~~~~~~

The head-of-order unit grants the batch at the FIFO head to its partition
once, by a one-cycle pulse on that partition's ``gnt_vld`` with the seq read
from the FIFO. It then watches the merge. When the head batch's EOB beat is in
the merge input register, the head pops and the next head is granted on the
same edge.

The FIFO read of the next grant's entry (a 128:1 multiplexer) has a cycle of
its own and ends in candidate registers. A grant waits until these registers
hold the entry, and until that entry's announcement has reached the partition
ports, so a grant never overtakes its announcement. Two grants are at least
five cycles apart, so neither wait acts in normal operation. An assertion
holds the grant's seq to the FIFO head (second review, case 6). The owner of
the head goes to the merge as a one-hot vector.

pob_merge
~~~~~~~~~

Each partition's drain bus lands in an input register of its own (E4), which
loads only with a beat. The owner's register is selected by a one-hot AND-OR,
and its beat goes to the ``ras_*`` registers (E5). It goes into the output
skid buffer instead while ``ras_*`` hold or older beats wait there.
Assertions check that only the owner of the head drains and that its beats
carry the head's seq.

``drn_stop`` goes to every partition from a register and is 1 while the skid
buffer holds STOP_AT beats or more. Up to RT beats still arrive after it
rises.

=========  =====  ===========================================================
parameter  value  meaning
=========  =====  ===========================================================
RT         4      beats that still arrive after ``drn_stop`` rises: at the
                  merge input, in the drain output, in the SRAM read, and
                  the read issued in that cycle
STOP_AT    5      skid buffer fill that raises ``drn_stop``
SKID       9      skid buffer depth, in entries of 275 bits (a beat and its
                  cluster)
=========  =====  ===========================================================

When the stop falls, the beats left in the buffer cover the RT + 1 cycles until
new reads arrive, so the output keeps one beat a cycle after a stall. A station
on the drain buses or on ``drn_stop`` adds one to RT. An assertion shows that
the skid buffer never overflows. The merge also registers the events for the
counters of section 9.2.

pob_regs
~~~~~~~~

The register port runs on ``reg_clk`` and the registers on ``clk``. The
reg_clk side takes a request while it is idle, holds ``reg_wr``, ``reg_addr``
and ``reg_wdata`` in reg_clk registers and toggles a request flag. The flag
crosses into clk through two flops. In the access cycle the clk side reads the
held fields, writes the register or loads the read data into a clk register,
and toggles an acknowledge flag, which returns through two flops. The reg_clk
side then loads ``reg_rdata`` from the held read data and raises ``reg_ack``.
The fields stay stable from before the request toggle until the acknowledge,
so they cross as qualified data. At the nominal clocks ``reg_ack`` rises about
three reg_clk cycles after the request is taken. Section 9 gives the protocol
and the map.

pob_pipe
~~~~~~~~

A station is DEPTH registers in a row. At DEPTH 0 it is a plain wire, so a
stage can be added where a placed run shows that a wire needs one, with no
change to the ports.

=============================================  =====  ===================================
path                                           depth  note
=============================================  =====  ===================================
announcement (``ann_*``)                       1      at the partition ports 3 cycles
                                                      after the transfer
grant (``gnt_*``)                              0      a repeated wire, E0 to E1 in one
                                                      cycle
configuration (``cfg_en``, ``cfg_rsv``)        1      reset to 0 and 32
status (``sts_*``)                             1
core reset, to each partition and to the top   2      section 11
drain buses, ``drn_stop``                      none   repeaters only
=============================================  =====  ===================================

Latency and throughput
----------------------

The latency from a head-of-order advance to the first beat of the new head on
``ras_*`` is 8 cycles at most without contention (block implementation
specification, Known risks). The base revision takes 5 cycles. The 3 spare
cycles are spent only where a placed run shows that a long wire needs a
station (section pob_pipe).

=====  ====================================================================
cycle  where the new head's grant or first beat is
=====  ====================================================================
E0     grant register in pob_hoo, loaded on the edge on which the old head
       pops
E1     grant input register of the owning partition, first read issued
E2     first SRAM address clocked, read data on its way to the output
       register
E3     drain output register
E4     merge input register
E5     ``ras_*`` registers, with ``ras_vld`` at 1
=====  ====================================================================

This holds when the new head is stored and its drain is in ARM by E1. The
grant and the drain buses run up to 620 um between u_part0 or u_part7 and the
centre, each in one cycle, with repeaters in the channels (port budgets
document, section Partition ports).

The old head pops in the cycle in which its EOB beat is in the merge input
register, so that beat is on ``ras_*`` in E0 and the new head's first beat
follows in E5. The bench figure handoff_cycles (section 12) is therefore 5
against a limit of 8, and the output idles for 4 cycles at each handoff
(DR-11).

Within a batch the drain reads one beat a cycle and the write stage takes the
other bank, so a partition also takes one beat a cycle at its port while it
drains. The output then carries one beat a cycle, 230.4 Gb/s at 900 MHz, and
the bench figure stream_gbps must be at least 230.

Floorplan
---------

Top
~~~

The top is a strip between the geometry crossbar to the north and the raster
engine to the south. The eight partitions stand in one row along the north
edge, with u_part0 at the west end. The channels between them carry only
repeaters and stations. The south band holds the top's units at its centre and
the partitions' clock spine. Every position lies on the partition's grid
(0.432 um across, 2.16 um up), so that every copy, mirrored or not, stays on
the routing tracks.

The figures below are those of the frozen outline, which the proposed frozen
outline document derives (sections Partition and Top). The first cut was sized
before the first synthesis.

=======================================  ===============  =====================
quantity                                 first cut        frozen outline
=======================================  ===============  =====================
die                                      1,250 x 140 um   1,218.672 x 144.72 um
aspect                                   8.9              8.42
partition outline                        146 x 118 um     141.696 x 114.48 um
gap above the partitions                 4 um             4.32 um
channels (six)                           8 um             8.208 um
centre channel (u_part3 to u_part4)      8 um             9.936 um
west end                                 20 um            19.872 um
east end                                 6 um             6.048 um
south band                               16 um            25.92 um
=======================================  ===============  =====================

The centre channel is wider because the drain buses of u_part3 and u_part4
both come down it. The south band is wider because the drain buses, their
repeaters and the merge share its horizontal tracks at the centre. Every
channel stays within the 10 um of the requirements.

==========================================  =======================================
top contents                                place
==========================================  =======================================
pob_merge, pob_hoo, pob_asg                 south band, about 300 um at the centre
clock spine to the partitions               south band
pob_regs and the reg_clk tree               west end
stations and repeaters                      channels and south band
port buffers of ``gcN_*``                   gap above the partitions, under their
                                            pins
==========================================  =======================================

=============================================  ================================  =======
pob_top ports                                  edge                              layers
=============================================  ================================  =======
``gcN_*``                                      north, right above partition      M5
                                               N's cluster pins
``asg_*``                                      north, at the centre              M5, M7
``ras_*``                                      south, at the centre              M5, M7
``clk``, ``rst_n``, ``scan_en``                south, at the centre              M5, M7
``reg_clk`` and the register port              west                              M4, M6
``scan_in``, ``scan_out`` of partition N       south, under u_partN              M5, M7
``scan_in``, ``scan_out`` of the top's chains  south, under u_part3 and u_part4  M5, M7
=============================================  ================================  =======

The top routes signals on M2 to M7.

Partition
~~~~~~~~~

The partition is 141.696 x 114.48 um (656 sites by 424 rows, aspect 1.238).
The outline takes the final revision's estimated cell area (the base logic
times 1.08) and the four macros at 55% utilization. The base revision lands at
53.4%.

The four SRAMs (16.72 x 84 um each) stand along the south edge at the west end,
in two pairs by bit half (u_b0_lo with u_b1_lo, u_b0_hi with u_b1_hi).
fakeram_256x128 has all its pins on its west edge (M4), so the west macro of
each pair is mirrored (MY) and the pair stands back to back around a shared
pin channel of 10 um. The pairs stand 2.16 um apart. The bank multiplexers sit
in the channels, and the worst cut carries about 275 nets (DR-8). A logic
column of at least 40 um east of the SRAMs carries the read data to the
drain's output register and the drain pins.

The flow holds the port registers of the north and east edges within 8 um of
their pins, so the cluster port registers lie under the cluster pins and the
drain's output register by the edge that faces the centre.

=========================================================  ==============================  =====
pob_part ports                                             edge                            layer
=========================================================  ==============================  =====
``gc_vld``, ``gc_sb``, ``gc_data``, ``gc_crd``             north                           M5
``drn_*``, ``gnt_*``, ``ann_*``, ``cfg_*``, ``sts_*``      east, which faces the centre    M4
                                                           (west on u_part4 to u_part7)
``scan_*``, ``clk``, ``rst_n``                             south, east of the SRAMs        M5
=========================================================  ==============================  =====

The 275 cluster pins are spread evenly along the north edge, in the order of
the table from the west, at least 0.432 um apart and 0.3 um deep, so that the
top can place a port buffer under each. The partition routes on M1 to M5.

Long wires
~~~~~~~~~~

The drain buses (272 wires each), the grants and ``drn_stop`` run up to 620 um
between u_part0 or u_part7 and the merge. They cross the partitions on M6 and
M7, with repeaters in the channels at most one partition pitch (about 154 um)
apart. The port budgets document (section Partition ports) shows that the four
stages fit the cycle. The merge is central.

Clocking
--------

=========  ==========  =====  ===============================================
clock      functional  shift  drives
=========  ==========  =====  ===============================================
clk        1.111 ns    10 ns  the partitions and the top's core logic
reg_clk    5.0 ns      10 ns  the port side of pob_regs and its reset
                              synchroniser
=========  ==========  =====  ===============================================

The two clocks are asynchronous in both modes and cross only as section 9.1
gives. ``scan_en`` is 0 in functional mode and 1 in shift mode. Each level has
one constraint file for both modes.

``clk`` enters at the south centre. A spine of buffers in the south band takes
it to the eight partition clock pins at matched delay, and a tree of its own
takes it to the top's registers, which are balanced into the window of the
partitions' flops. Each partition has its own tree from its clock pin on the
south edge. ``reg_clk`` has a small tree at the west end. Clock buffers are
RVT.

================================================  =========================
quantity, at SS                                   budget
================================================  =========================
``clk`` pin to each partition clock pin           250 ps at most
partition clock pin to its flops                  200 ps at most
``clk`` pin to any register                       450 ps at most
spread of arrival over every register of the      100 ps at most, at every
block                                             corner, planned at 80 ps
port register from the mean arrival               30 ps at most
================================================  =========================

The 100 ps of spread is the requirement's skew across the hierarchy. It is
measured flat by the project (``make top-flat``), because the top's sign-off
times the partitions by their views. The spread is planned at about 80 ps so
that the final revision, which adds logic to the pointer loop, keeps margin.
The insertion budgets are the project's, and keep the cost of on-chip
variation on the two clock paths of a port small.

Every port delay counts from the mean clock arrival at the registers, not from
the clock pin (DR-7). The top's registers are balanced to the partitions'
flops, so the mean at the top and the mean in each partition are one arrival.
The port budgets document
(section The frame) gives the frame in full.

The SRAM clock pins may be clocked early to ease the macros' 50 ps of hold, as
long as the pointer chase keeps its setup margin.

The layouts of the base revision miss the insertion budgets and the spread.
The README (State) gives the figures and the implementation flow the causes.

Scan chains
-----------

Every flop is a scan flop. The RTL has the scan ports with their outputs tied
low, and the flow swaps each flop for its scan twin in the kit and stitches
the chains in layout.

- A chain holds 1,500 flops at most, all of one clock domain.
- The chains of one level and one domain differ in length by 10% at most.
- No chain ends on the first stage of a synchroniser.

The port counts are fixed from the base revision's flop counts, with 10% of
room for the final revision.

=====  ================================================  ==================
name   rule                                              value
=====  ================================================  ==================
S      ceil(1.1 x partition flops / 1,500)               4
NT     the same rule, summed over the top's clock        8 (7 on clk, 1 on
       domains                                           reg_clk)
NC     8 x S + NT                                        40
=====  ================================================  ==================

Section 3 maps the scan ports to the chains. The top's last chain shifts on
``reg_clk``. It holds 83 flops and cannot come within 10% of a clk chain,
which is why the rule on length holds within a domain. The scan chains
document gives the chains as last checked and the flush that checks them.

Budgets
-------

================================  ==========================================
quantity                          budget
================================  ==========================================
cells of pob_part                 21,000 estimated, 42,000 at most
cells of pob_top, its own         15,000 estimated, 30,000 at most
partition utilization             55% with the final revision, the base
                                  near 51%, on the partition outline
setup                             at SS 0.63 V 100 C, with 5% OCV and 30 ps
                                  of uncertainty
hold                              at SS and FF, with 5% OCV and 8 ps of
                                  uncertainty
port delays                       port budgets document
threshold voltage                 RVT for flops and clock buffers, LVT and
                                  SLVT only where repair needs them
SLVT share                        28% of cells at most, at each level and
                                  over the block
static IR drop                    section Power and IR drop
================================  ==========================================

The ceilings on cells are the locked limits. The project measures the SLVT
share over the block, the utilization and the share of gated flops itself
(``make block-figures``).

Power and IR drop
-----------------

Power is estimated at the typical corner with the activity of the bench's
workload, and each SRAM is taken as 2.5 mW, as if accessed in every cycle.
Static IR drop is 2.5% per rail at most over the hierarchy. The drops of the
two levels add, so the budget is shared between them (DR-10).

===========================================  =====  =================================
part of the supply path                      share  held by
===========================================  =====  =================================
the top's grid, down to the partition pins   1.0%   a goal in the top's sign-off
                                                    configuration
inside the partition                         1.5%   a goal in the partition's
                                                    sign-off configuration
sum of the two                               2.5%   ``make block-figures``
===========================================  =====  =================================

Each level's sign-off also holds the locked 2.5% on its own.

The partition's grid has rails on M1 and M2 and straps on M5, which are its
supply pins, and the SRAMs' M4 supply bars join the M5 straps. The top's grid
is on M6 and M7, with its supply pins on M7, and each partition's M5 straps
join the top's M6 straps that cross them. The implementation flow gives the
widths and pitches.
