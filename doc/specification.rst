Thunersee-POB: project specification
=====================================

This is the project's specification of the block. The block implementation
specification (the requirements) governs it, and the architecture fixes the
levels, names, ports, pipeline, memories and first floorplan. Where this page
settles what those two leave open, it says so. The Python transaction model
(``model/pob_model.py``) is its executable form.

Revisions: base (built), final (cut-through; not built yet). This page states
the base revision unless a rule names the final one.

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
``S``          see pkg   scan chains a partition
``NT``         see pkg   scan chains of the top's own flops
``NC``         8*S+NT    scan ports of the top
=============  ========  ==============================================

3. Ports of pob_top
-------------------

Every output comes from a flop. Every valid/ready input lands in a skid buffer
of two entries. No combinational path runs from an input to an output.

==================  =====  ====  ======  ==========================================
port                dir    bits  clock   budget (requirements, Targets)
==================  =====  ====  ======  ==========================================
clk                 in     1     -       core clock, 1.111 ns
reg_clk             in     1     -       register-port clock, 5.0 ns, asynchronous
rst_n               in     1     async   low active; synchronised in each domain
gcN_vld, N=0..7     in     1     clk     input 445 ps
gcN_data            in     256   clk     input 445 ps
gcN_sb              in     16    clk     input 445 ps
gcN_crd             out    2     clk     output 610 ps
asg_vld             in     1     clk     input 500 ps
asg_seq             in     14    clk     input 500 ps
asg_cl              in     3     clk     input 500 ps
asg_rdy             out    1     clk     output 500 ps
ras_vld             out    1     clk     output 500 ps
ras_data            out    256   clk     output 500 ps
ras_sb              out    16    clk     output 500 ps
ras_rdy             in     1     clk     input 500 ps
reg_req             in     1     reg_clk input 2.5 ns
reg_wr              in     1     reg_clk input 2.5 ns
reg_addr            in     10    reg_clk input 2.5 ns
reg_wdata           in     32    reg_clk input 2.5 ns
reg_ack             out    1     reg_clk output 2.5 ns
reg_rdata           out    32    reg_clk output 2.5 ns
scan_en             in     1     -       shift mode at 1; functional mode at 0
scan_in             in     NC    -       shift mode only
scan_out            out    NC    -       tied low in the RTL; stitched in layout
==================  =====  ====  ======  ==========================================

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
  is 5 cycles without contention (architecture, Latency). The head advances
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
