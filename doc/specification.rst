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
holds the parameters (section Parameters). The clock gate (``pob_cg``), the
two-flop synchroniser (``pob_sync``) and the register station (``pob_pipe``)
are shared wrappers. The sections Partition
units and Top units describe every unit.

There are three revisions, base, final and eco1, and each is a sign-off
variant (``pob_part-base``, ``pob_top-final`` and so on). The base revision
is built. The final revision adds cut-through, in which the head batch
streams while its cluster is still writing it. Both carry the reset fix of
section Reset. The eco1 revision is the earlier final revision with that fix,
laid out by a functional ECO on the earlier final's signed-off layouts, and
is no longer built. All three have the same ports, outline, pins and SRAM
placement, and eco1 keeps the final's ``ID``.

The eco1 revision's RTL is a second patch (``eco/reset.patch``) against the
earlier final revision. ``designs/pob_part-eco1.json`` and
``designs/pob_top-eco1.json`` list its copy and pass ``+rev=eco1``, under
which the benches apply the final revision's rules. The patch changes these
registers and no port of either level, and the base and final revisions
carry the same changes:

=============  ===============================================================
unit           change
=============  ===============================================================
pob_asg        ``asg_rdy`` also cleared from the ``clk`` reset synchroniser's
               output (input ``rst_early``)
pob_merge      ``ras_vld`` also cleared from the ``clk`` reset synchroniser's
               output (input ``rst_early``)
pob_credit     ``crd_q`` also cleared while the partition's ``rst_n`` is low
pob_regs       four-phase level handshake: ``busy`` and ``req_seen`` cross as
               the request and acknowledge, ``req_tgl``, ``ack_tgl`` and
               ``ack_seen`` are removed, and the four synchroniser flops lose
               their reset
=============  ===============================================================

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
again. When it falls, the condition eases at once. No credit is ever issued
without a block behind it.

The reserved pool holds 16 credits outstanding while 16 unbacked blocks
exist, which covers the credit round trip at one beat a cycle. It falls below
16 as blocks run out.

5.3 Arrival of a beat
~~~~~~~~~~~~~~~~~~~~~

In ingress stage I1 the beat's seq is looked up among the open entries of the
table (entries announced and not yet complete). The beat joins the oldest open
entry of its seq, which is the first one at or after the oldest unfinished
entry in ring order. An assignment that repeats a seq can leave more than one
entry of it open in a partition, and every beat of that seq goes to the oldest
until its EOB beat is accepted. A cluster therefore sends the batches of a
repeated seq one after the other.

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
the base revision never uses, and the final revision's cut-through may use it.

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
  are both 1, and ``ras_*`` hold while ``ras_vld`` is 1 and ``ras_rdy`` 0,
  except from the 3rd ``clk`` edge after ``rst_n`` falls, on which a reset
  clears ``ras_vld`` (section Reset).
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

The host keeps to these steps across a reset too, and once ``reg_ack`` has
risen it lowers ``reg_req`` before ``rst_n`` falls (section Reset).

Inside, the request and the acknowledge are levels of a four-phase
handshake, and each crosses through a two-flop synchroniser (``u_sync_req``
into ``clk``, ``u_sync_ack`` back). The request fields are held in
``reg_clk`` registers and read in ``clk`` only after the request arrives
(qualified). The read data is held in a ``clk`` register (section pob_regs).

9.2 Register map
~~~~~~~~~~~~~~~~

``reg_addr`` is a word address. Unmapped addresses, and bits that a row does
not name, read 0 and ignore writes.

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
head batch longer than its    truncates it                   ERR_PART.trunc,
space                                                        DISCARDS[p]
============================  =============================  =================

11. Clocks, reset and scan
--------------------------

- ``rst_n`` is synchronised into each domain by a two-flop synchroniser
  (``pob_sync``); the core reset is retimed through stations to each
  partition. Every flop has a synchronous
  reset or none.
- Clock gates are ``ICGx1_ASAP7_75t_R`` cells instantiated through
  ``pob_cg``, one per register bank, with SE on ``scan_en`` and the enable
  ORed with the domain's synchronised reset (DR-6). The gate of ``rd_hold``,
  which has no reset, is the exception (section Reset). At least 85% of
  flops sit behind a gate.
- Scan ports stand in the RTL, outputs tied low; chains are stitched in layout.

11.1 Reset
~~~~~~~~~~

``rst_n`` is one pin, low active and asynchronous. Two flops synchronise it
into each domain (``u_sync_rst_c`` on ``clk``, ``u_sync_rst_r`` on
``reg_clk``, with outputs ``rs_c`` and ``rs_r``). In ``clk``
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

A synchroniser flop that samples ``rst_n`` as it changes can take the change
one edge later, and every edge count in this section is then one higher. The
bounds in time stay, because only an edge that comes as ``rst_n`` changes can
be lost, so the kth counted edge still comes at most k periods after the
change.

A reset clears every flop that has a reset and opens every clock gate but
the one of ``rd_hold``. In
``clk`` it clears the core's registers (``CTRL``, ``CFG_RSV``, counters and
errors), every partition, and the register port's acknowledge level
``req_seen``. The read-data register ``rd_hold`` has no reset and is loaded
only at an access made while the core is out of reset. The ``reg_clk`` side
copies it into ``reg_rdata`` only on the acknowledge of that access, so an
acknowledge that is still in the synchroniser when the core reset begins
returns the value at the access. In ``reg_clk`` the reset clears the request
level ``busy``, ``reg_ack`` and ``reg_rdata``. The store, the link table and
the request fields are not cleared and are written before they are read. The
reset opens the request fields' clock gate, so they load from the port on
every ``reg_clk`` reset edge. The four synchroniser flops of the register
port have no reset, so that each keeps following the other domain while its
own domain is in reset.

Ports. While the logic behind a port is in reset, the port accepts nothing:
``asg_rdy``, ``ras_vld`` and ``gcN_crd`` are 0 at every reset edge of the
logic that drives them, and a request on the register port is not taken.
``asg_rdy`` and ``ras_vld`` are also cleared from ``rs_c``, on the 3rd
``clk`` edge after ``rst_n`` falls, two edges ahead of the top's core reset,
so they are 0 from the 4th edge. ``ras_vld`` is cleared on that edge whatever
``ras_rdy`` is, and a stalled beat is withdrawn without a transfer.
``gcN_crd`` is also cleared while the partition's ``rst_n`` input is low, one
edge ahead of its retimed reset. That input so reaches ``crd_q`` through one
gate besides the retiming flop, and the path must fit the 250 ps that the
input budget leaves inside the partition. The three registers (``asg_rdy``, ``ras_vld``
and the partition's ``crd_q``) are clocked by ``clk`` itself, behind no clock
gate, so the early clear acts on them before the core's reset opens the gates.
The partition's input register samples ``gcN_vld`` one edge before the
partition's logic acts on the beat. A beat that reaches a partition on the 5th
edge after ``rst_n`` falls, or on a later edge up to the 4th after it rises,
is therefore ignored and not counted, and a beat is taken from the 5th edge
after ``rst_n`` rises on. ``asg_rdy`` rises so that the first assignment is
taken on the 6th ``clk`` edge after ``rst_n`` rises
(``pob_top_tb +test=reset_ports``).

Register access across a reset of both domains. The host holds ``reg_req``
and the request fields until ``reg_ack`` rises (section Register port), and
once ``reg_ack`` has risen it lowers ``reg_req`` before ``rst_n`` falls. If
``reg_ack`` rises before the reset, the access took place before it, and the
core's reset then clears what it wrote. The reset clears ``reg_ack``, even
while ``reg_req`` is still 1. A request that is still held when the register
port leaves reset is taken as a new one on the 3rd ``reg_clk`` edge after
``rst_n`` rises. The access takes effect once the core has left reset, and
``reg_ack`` rises after the reset. This holds for a request whose ``reg_ack``
had not risen. It holds as well for one whose ``reg_ack`` had risen but whose
``reg_req`` was still 1, and that access is made and acknowledged twice. A
read whose ``reg_ack`` rises before the reset ends returns the value at its
access, even when the core's reset has begun, and a read taken again after
the reset returns the value after it (``pob_top_tb +test=reset_read``, which
``+test=reset`` runs as its last part).

Reset of one domain alone. Because ``rst_n`` is one pin, a domain is reset
alone only while the other domain's clock is stopped. The last rising edge of
the stopped clock comes at least one of its periods before ``rst_n`` falls
(5 ns for ``reg_clk``, 1.111 ns for ``clk``), and its next rising edge no
earlier than 20 ns after ``rst_n`` rises. The stopped domain's synchronisers
then never sample ``rst_n`` as it changes, and the domain that was reset
finishes its side of the handshake before the other runs again. After a core
reset the core makes a held access at most 5.6 ns after ``rst_n`` rises (5
``clk`` periods), and after a register reset the port takes a held request at
most 15 ns after it (3 ``reg_clk`` periods). A reset of the core alone clears
the core's registers and leaves the register port's ``reg_clk`` side as it
was. A reset of the register domain alone leaves every core register as it
was. Neither reset performs an access or raises ``reg_ack`` by itself, and a
request that the host still holds is served after the reset. By the phase of
the transfer at which the reset comes:

==============================  ===============================  ===============================
phase                           core reset alone                 register reset alone
==============================  ===============================  ===============================
``busy`` 1, no access yet       not reached, because the core    the port takes the held request
                                makes the access before its      again on the 3rd ``reg_clk``
                                first reset edge                 edge after ``rst_n`` rises,
                                                                 before ``clk`` runs again, and
                                                                 the access is made once
access made, ``reg_ack`` not    the reset clears what the        the access stands, and is made
yet risen                       access wrote, and the access is  again once ``clk`` runs and the
                                made again after the reset,      core has dropped its
                                before ``reg_clk`` runs again,   acknowledge
                                so that ``reg_ack`` returns its
                                read data
``reg_ack`` 1                   the access took place before     ``reg_ack`` is cleared, and a
                                the reset and is cleared by it   request still held when the
                                                                 port leaves reset is made again
                                                                 and acknowledged a second time
``reg_ack`` fallen, the         nothing                          nothing
acknowledge not yet fallen
==============================  ===============================  ===============================

In each case ``reg_ack`` rises once, after the reset, for a request that the
host holds across it and whose ``reg_ack`` had not risen before it. A new
request waits until the acknowledge of the last one has fallen in
``reg_clk``. A host that drops its request during a reset of the register
domain alone breaks the rule of section Register port. If the request had
reached the core's synchroniser and was not yet made, the core makes an
access once ``clk`` runs again, with the fields that the port holds at that
time. Without a new request these are the fields loaded on the port's last
reset edge, and no ``reg_ack`` follows. A new request taken after the reset
loads its own fields before ``clk`` runs, and that access serves it
(``pob_top_tb +test=reset_core`` and ``+test=reset_reg``).

Writes held across a reset. A request that the host holds across a reset is
made after it, and it is made twice when the core had made it before the
reset as well. Most registers are then left as one write leaves them, with
two exceptions. A write of 1 to ``CTRL.en`` held across a reset of the core
sets it again once the core has left reset, whether or not the clusters have
left theirs. A write of 1 to a bit of ``ERR_TOP`` or ``ERR_PART`` that is
made twice clears an event logged between the two writes. Software that
resets the block therefore writes ``CTRL.en`` after the clusters have left
reset (section The link), and reads the error registers after a reset
instead of relying on a clear written across it.

Minimum lengths. ``rst_n`` must be low for at least 20 ns (4 ``reg_clk``
periods, 18 ``clk`` periods). The bound comes from the register port. The
``reg_clk`` side must have cleared ``busy``, and ``req_s2`` must show it,
before the ``clk`` side leaves reset, or a random start state could be
taken for a request. The ``reg_clk`` side is in reset at the latest 4
periods (20 ns) after the fall, allowing one edge lost to metastability.
``req_s2`` follows within 3 ``clk`` periods (3.3 ns), two stages and one
period of margin. The ``clk`` side makes its first access at the earliest
on the 5th edge after the rise, at least 4 periods (4.4 ns) later, so the
low time must be at least 20 + 3.3 - 4.4 = 18.9 ns. The acknowledge in the
other direction needs less, because ``req_seen`` is cleared on the core's
first reset edge, 6 ``clk`` periods after the fall at the latest, and the
``reg_clk`` side leaves reset at least 2 periods after the rise. This length
also gives every ``clk`` flop at least 14 reset edges and every ``reg_clk``
flop at least 2, which covers the two stations to the partitions and the
partition's own retiming flop. A partition's own ``rst_n`` must be low for
at least 2 cycles, because its assertions read the state of the last reset
edge. Testbenches: ``pob_top_tb +test=reset_first``, ``+test=reset_min``,
the latter with the reset stepped through every ``clk`` cycle of a register
write and from random start states, and ``+test=reset_read`` (``make
reset-tests``), and ``+test=reset_core``,
``+test=reset_reg`` and ``+test=reset_ports`` (``make reset-faults``), with
``REV`` naming the revision.

12. Figures and how the bench measures them
-------------------------------------------

- ``stream_gbps = 256 * beats / (cycles * period_ns)``, from a batch's first
  output beat to its last, with the batch stored and ``ras_rdy`` high. The
  bench prints the least over the run. Target: at least 230.
- ``handoff_cycles``: cycles from a batch's EOB beat on ``ras_*`` to the next
  batch's first beat, with that batch stored and ``ras_rdy`` high. The next
  batch counts as stored when its EOB beat was on ``gc_*`` at least 3 cycles
  before the old batch's EOB beat on ``ras_*``. The bench prints the largest.
  Target: at most 8.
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
table (a CAM of NB entries). When a repeated assignment has left several
entries of the seq open, a priority search from the oldest unfinished entry
picks the oldest of them, and an assertion compares its choice with a walk of
the ring from that entry. The entry index, ``fin`` and the credit return
follow the chosen entry. The beat is of reserved class when its entry is the
oldest unfinished batch, and of general class otherwise. The class is taken
from the match at the oldest unfinished entry alone, because that entry comes
first in the search and is chosen whenever it matches. Section 5.3 gives the
outcome. The credit of an accepted beat, and the general credit of a beat
whose seq is not open, return to pob_credit in I1.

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
section Credit accounting in a partition, which the RTL refines in two
points:

- ``avail`` also subtracts the beats in W0 and W1. Each has returned its
  credit in I1 and can still open a block in W1.
- An issue reads the counts at the start of the cycle. A return in the same
  cycle counts from the next cycle, which errs on the safe side.

Truncation (section Reserve and truncation) also waits until no beat is in
I0, W0 or W1. The kept block stays held from the EOB beat of the truncated batch until that batch has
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

A grant is held from its input register until the batch that it is for is
done, and a batch that is done in its grant's cycle leaves none held, so that
the partition's next batch of the same seq waits for a grant of its own. Both
revisions hold grants so.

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
pob_sync     u_sync_rst_c, u_sync_rst_r,  two-flop synchronisers
             u_regs.u_sync_req,
             u_regs.u_sync_ack
===========  ===========================  ======================================

The reset synchronisers (``u_sync_rst_c`` on clk, ``u_sync_rst_r`` on
reg_clk) stand in pob_top itself (section Clocks, reset and scan). Every
synchroniser of the block, these two and the register port's ``u_sync_req``
and ``u_sync_ack``, is an instance of ``pob_sync``, two flops in a row
without reset.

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
counters of the register map (section Register map).

pob_regs
~~~~~~~~

The register port runs on ``reg_clk`` and the registers on ``clk``. The
reg_clk side takes a request while it is idle, holds ``reg_wr``, ``reg_addr``
and ``reg_wdata`` in reg_clk registers and raises the request level ``busy``,
which crosses into clk through ``u_sync_req``. In the access cycle the clk
side reads the held fields, writes the register or loads the read data into
``rd_hold``, and raises the acknowledge level ``req_seen``, which returns
through ``u_sync_ack``. The fields stay stable from before ``busy`` rises
until the acknowledge, so they cross as qualified data. At the nominal clocks
``reg_ack`` rises about three reg_clk cycles after the request is taken.
Section 9 gives the protocol and the map.

The reg_clk side keeps ``busy`` until the synchronised acknowledge
(``ack_s2``) is 1, then drops it, loads ``reg_rdata`` and raises
``reg_ack``. The clk side makes the access once, in the cycle in which the
synchronised request (``req_s2``) is 1 and its acknowledge ``req_seen`` still
0, and ``req_seen`` then follows ``req_s2``.
The reg_clk side takes a request on an edge at which ``reg_req`` is 1 and
``busy``, ``reg_ack`` and ``ack_s2`` are all 0. A new request therefore waits
until the acknowledge of the last one has fallen in reg_clk, and a host that
keeps ``reg_req`` high after ``reg_ack`` has risen starts nothing, because
``reg_ack`` stays 1 until ``reg_req`` falls. Section Reset gives what each
domain's reset does to the handshake.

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
core reset, to each partition and to the top   2      section Reset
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
follows in E5. The bench figure handoff_cycles (section Figures) is therefore 5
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
53.7% (section Cost of the final revision).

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

The two clocks are asynchronous in both modes and cross only as section Protocol
gives. ``scan_en`` is 0 in functional mode and 1 in shift mode. Each level has
one constraint file for both modes.

``clk`` enters at the south centre. A spine of buffers in the south band takes
it to the eight partition clock pins at matched delay, and a tree of its own
takes it to the top's registers, which are balanced into the window of the
partitions' flops. Each partition has its own tree from its clock pin on the
south edge. ``reg_clk`` has a small tree at the west end. Every clock tree
is SLVT, buffers and gates. A partition's RVT tree took 289 to 307 ps at SS
against the 200 ps below (first full pass, ``runs/part_cts_planned.rst``),
and the top's tree follows the partitions' so that both sides of the block
scale alike from SS to FF.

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

Flat timing (``make top-flat``) holds the spread at SS and FF and the three
insertion budgets at SS, each partition's from its own clock pin, and ``make
signoff`` fails where one is missed. The README (Targets and results) gives
the figures of the last run.

Scan chains
-----------

Every flop is a scan flop. The RTL has the scan ports with their outputs tied
low, and the flow swaps each flop for its scan twin in the kit and stitches
the chains in layout.

- A chain holds 1,500 flops at most, all of one clock domain.
- The chains of one level and one domain differ in length by 10% at most.
- A synchroniser's first stage stands right before its second stage on the
  chain, so no chain ends on a first stage. The synchronisers are the four
  ``pob_sync`` instances of pob_top, and the partition has none.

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
threshold voltage                 RVT for flops, SLVT for the clock trees
                                  of both levels (section Clocking), LVT
                                  and SLVT elsewhere only where repair
                                  needs them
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
Sign-off adds the locked 2.5 mW to the power that the SRAM's Liberty view
gives on the workload (2.58 mW at TT), so each SRAM counts about 5.1 mW in
the figures of power and static drop, twice the estimate. The limit is kept
as locked. Power and static drop are therefore conservative by about 10 mW
a partition, and every drop figure in this project carries that margin.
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

Final revision: cut-through
---------------------------

In the final revision the head batch leaves its partition while its cluster is
still writing it. The drain follows the writer through the store, one beat a
cycle, and takes a beat straight from the write stage when it has read every
stored beat of the batch. Blocks go back to the free list as they are read,
so a batch of any length passes through a partition. Truncation is gone.

The ports, pins, outline and SRAM placement of both levels are those of the
base revision. Every rule of the sections above holds in the final revision
unless this section replaces it. The change lies in these units:

=============  ===============================================================
unit           change
=============  ===============================================================
pob_drain      cursor, link-entry copies, bypass, second release
pob_wstage     ``w1_head``, the compare of W1's entry index with the drain
               head
pob_btab       the drain head's index and ``has`` as outputs, and the check
               on a freed entry (section New state and signals)
pob_alloc      a second release port
pob_credit     no truncation
pob_part       the new nets, and the ingress's truncation input tied low
pob_regs       ``ID`` reads 0x0B0B_0002, so pob_top changes as well
=============  ===============================================================

Source of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision is signed off, and its RTL, scripts and database must stay
as they are, so that make rebuilds it exactly. The final revision's RTL is
therefore a patch against ``rtl/`` (``eco/cut_through.patch``), and
``make rtl-final`` applies it to a copy in ``build/rtl/final``. The copy is
made again when the patch or a file under ``rtl/`` changes, and the patch must
apply without fuzz. ``designs/pob_part-final.json`` and
``designs/pob_top-final.json`` list the copy's files in the base revision's
order and pass ``+rev=final`` to the benches. The sign-off configurations take
the design description of their variant, so that
``signoff run signoff/pob_part.toml -D variant=final`` judges the final
revision. ``make eco-edit`` makes a copy to edit in ``build/rtl/edit``, and
``make eco-patch`` writes the patch back from it.

Start of the head batch
~~~~~~~~~~~~~~~~~~~~~~~

The drain prepares the drain-head batch as soon as its entry is valid, and
does not wait for its EOB beat.

=====  ===============================================================
state  what happens
=====  ===============================================================
IDLE   waits for the drain-head entry to be valid, then takes its seq
       (``b_seq``), head block (into ``pf``), tail block (``b_tb``) and
       ``cmp`` (``b_cmp``). With ``has`` at 1 it goes to P1. With
       ``has`` at 0 it goes to ARM with an empty cursor (``cb`` 0,
       ``rv`` 0), or, when W1 writes the batch's first beat in that
       cycle, with the cursor on that beat (``cb`` 1, ``rv`` 1, address
       from W1). Either way ``a_j`` is 0
P1     ``cur`` takes the head block's link entry, merged with W1's write
       to that block; the cursor is on the block's first beat (``rv``
       1, address from the entry), and ``pf`` takes the entry's next
       block
P2     ``nx`` takes the link entry of ``pf``; the copies take W1's write
ARM    waits for a grant with the batch's seq, held from before or in the
       grant input register; from the grant's cycle on it sends as ACT
ACT    sends until the batch's EOB beat has been sent, then goes to IDLE
=====  ===============================================================

W1 keeps writing the batch in every state. ``b_tb`` takes every block that W1
opens for the batch, and ``b_cmp`` is set by the batch's EOB beat in W1, in
IDLE together with the table's values and in every other state on its own. A
write in IDLE reaches P1 through the link table, which P1 reads in the next
cycle. From P1 on the copies take W1's writes as the next section gives. The
first beat of a batch always opens a block, because the entry has none.

A started drain sends one beat in each cycle in which ``drn_stop`` is low and
a beat of the batch is ready, either a stored beat that it has not read or the
beat that W1 writes in that cycle. Otherwise ``drn_vld`` is 0 in the
corresponding cycle, and the batch goes on when its cluster sends more.

The latency from a head advance (E0) to the first beat on ``ras_*`` stays 5
cycles (section Latency and throughput) when the new head has a stored beat,
or has its first beat in W1, by E1.

The cursor and the copies of the link entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain keeps a cursor on the next beat of its batch to send: a block
(``a_blk``) and a position in it (``a_j``). ``rv`` is 1 when that beat is
stored, and its address is then in ``rd_bank`` and ``rd_row``. When ``rv`` is
0 the drain has sent every stored beat of the batch, the cursor's block is the
tail, ``a_j`` is one past its last beat, and the next beat that W1 writes for
the batch is the next one to send.

``cur`` is a copy of the link entry of the cursor's block (order bits, EOP
flags and count), ``pf`` is that block's next block, and ``nx`` is a copy of
the link entry of ``pf``. A block is closed when it is not the batch's tail
(``a_blk`` differs from ``b_tb``), and only a closed block has a next block.
W1 writes only the tail block of the batch, or opens a block after it, so the
target of its write follows from registers alone:

- the cursor's block, when the cursor has a block that is not closed;
- ``pf``, when the cursor's block is closed and ``pf`` equals ``b_tb`` (in P1,
  where ``pf`` is the head block, when ``pf`` equals ``b_tb``);
- otherwise a block after ``pf``, which touches no copy and reaches ``nx``
  through the link table once ``pf`` gets there.

In every cycle the drain works out what the link table will hold after the
edge for the cursor's block and for ``pf``, and the copies take it for the
roles that the blocks have after the edge:

1. The merge. An append of W1 writes its bank and EOP flag at W1's position
   and sets the count to that position. An open of W1 from a block sets that
   block's next pointer to the new block. The new block holds one beat, with
   W1's bank and EOP flag in all four positions, as its link entry is written.
2. ``cur`` takes the merged ``nx`` when the cursor moves into ``pf``, the new
   block's entry when the cursor moves into the block that W1 opens, the
   merged link read when P1 loads it, and the merged ``cur`` otherwise.
3. ``pf`` takes the new block when W1 opens it from the block where the
   cursor stands after the edge, the merged ``nx``'s next pointer when the
   cursor moves into ``pf``, the merged link read's next pointer in P1, and
   keeps its value otherwise.
4. ``nx`` takes the new block's entry when ``pf`` becomes that block, and
   otherwise the link table's entry at ``pf`` read in that cycle, merged with
   W1's write to ``pf``.

W1's write has priority over the link read because the read shows the table
before the edge. When the cursor moves into ``pf`` and W1 does not open the
next block from it, ``nx`` is read at the old ``pf`` on that edge and is right
one cycle later. A closed block holds at least two beats (section pob_wstage),
so the cursor reads at least twice in a block that it enters, and ``nx`` has
landed when it leaves. An assertion holds this.

Two cases show the rules. If the cursor is in block A, ``pf`` is B and W1
opens C after B, the write goes to ``pf``. ``nx``'s next pointer becomes C
and ``b_tb`` becomes C, so B is closed from then on, and the cursor later
moves from B into C. If beat 4 of a batch opens block B on the edge on which
the cursor leaves A, the cursor moves into B, ``cur`` takes B's entry with
its one beat, and ``pf`` is not valid until W1 opens a block after B.

The drain's decision in a cycle uses registers alone: the state, ``rv``,
``drn_stop``, the grant, the cursor and ``cur``, and whether W1 holds a beat
of the drain-head entry (a compare of W1's entry index with the drain head).
Whether W1 opens a block or appends, and its address, select only what the
registers take. ``rd_fire`` does not depend on W1, so the write stage steers
by it as in the base revision.

"Sending" means that the drain is in ACT, or in ARM with its grant, and
``drn_stop`` is low. The cursor is at the last beat of ``cur`` when ``a_j`` is
its count less one. The rows are in order of priority.

====================  ========================  ==========  ================================  ====================
case                  condition                 sent        cursor after the edge             released
====================  ========================  ==========  ================================  ====================
read within a block   sending, ``rv``, not the  SRAM read   next position, address from       none
                      last beat of ``cur``                  ``cur``
read, block closed    sending, ``rv``, last     SRAM read   first beat of ``pf``, address     the cursor's block
                      beat, closed                          from ``nx``
read, W1 follows      sending, ``rv``, last     SRAM read   the beat in W1, ``rv`` 1,         the cursor's block
                      beat, not closed, W1                  address from W1; in the new       if W1 opens one
                      writes the batch                      block if W1 opens one
read, writer caught   sending, ``rv``, last     SRAM read   one past the last beat, ``rv`` 0  none
                      beat, not closed, no W1
                      beat of the batch
bypass                sending, ``rv`` 0, W1     W1's beat   one past that beat, ``rv`` 0; at  the cursor's block,
                      writes the batch                      position 1 of the new block if    if any, when W1
                                                            W1 opens one                      opens one
forward               ARM or ACT, not sending,  nothing     the beat in W1, ``rv`` 1,         the cursor's block,
                      ``rv`` 0, W1 writes the               address from W1; in the new       if any, when W1
                      batch                                 block if W1 opens one             opens one
hold                  any other                 nothing     unchanged; the copies take W1's   none
                                                            write
====================  ========================  ==========  ================================  ====================

A read is of the batch's EOB beat when ``b_cmp`` is 1, the cursor's block is
not closed and the cursor is at its last beat. A bypassed beat is the EOB beat
when W1's EOB flag is 1. Either ends the batch: the entry is freed, the drain
goes to IDLE, and the cursor's block is released with it. A bypassed EOB beat
that opens a block releases that block too.

Write-to-read bypass
~~~~~~~~~~~~~~~~~~~~

When the store holds no unread beat of the head batch (``rv`` is 0), the drain
is sending, and W1 writes a beat of that batch, the beat is sent from the
write stage. W1's data register is copied into the bypass register
(``byp_q``, 256 bits) on that edge. In the next cycle it takes the place of
the SRAM read data at the output register's multiplexer, exactly where a
read issued in the bypass cycle would arrive, so a bypassed beat and a read
beat have the same timing behind the drain.

The bypassed beat is written to the store as well, into the bank and slot
that W1 chooses, and its block, link entry and table entry are updated as for
any beat. The allocator, the link table and the credit backing are therefore
those of the base revision. Because the bypass reads no SRAM, ``rd_fire`` is
0 and W1 steers as it does with the drain idle.

A 7-beat batch, granted and armed with an empty cursor, whose cluster sends
beats 0 to 5 on ``gc_*`` in cycles t to t+5, pauses, and sends the EOB beat
(6) in cycle t+9:

=====  =======  =====  =====  ==============================  =====  =====
cycle  ``gc``   I1     W0     W1 and drain                    drn    ras
=====  =======  =====  =====  ==============================  =====  =====
t      0
t+1    1        0
t+2    2        1      0
t+3    3        2      1      0: opens block A, bank 0;
                              bypass
t+4    4        3      2      1: A bank 1; bypass
t+5    5        4      3      2: A bank 0 slot 1; bypass      0
t+6             5      4      3: A bank 1 slot 1; bypass      1
t+7                    5      4: A is full, opens B, bank 0;  2      0
                              bypass; A released
t+8                           5: B bank 1; bypass             3      1
t+9    6                                                      4      2
t+10            6                                             5      3
t+11                   6                                             4
t+12                          6: B bank 0 slot 1; bypass of          5
                              the EOB; B released
t+13
t+14                                                          6
t+15
t+16                                                                 6
=====  =======  =====  =====  ==============================  =====  =====

The raster engine sees ``ras_vld`` at 0 in cycles t+13 to t+15, inside the
batch. A beat that goes by the bypass is on ``ras_*`` 7 cycles after it was
on ``gc_*``, so the EOB beat ends the batch on ``ras_*`` in t+16, and the head
of order advances a cycle earlier, when that beat is in the merge input
register. Had ``drn_stop`` held the drain in cycles t+5 and t+6, beats 2 and 3
would have been stored (a forward, then a hold) and read from the SRAM in
t+7 and t+8, and beats 4 and 5 in t+9 and t+10, each two cycles later at the
output than in the table. The drain would then be caught up again, and beat 6
would go by the bypass.

Pointer chase with the bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chase stays one cycle, with no multicycle exception. The read address of
the next cycle is chosen among the ``cur`` copy (next position in the block),
the ``nx`` copy (first beat of the next block), W1's write address (a read
that W1 follows, a forward, and the first beat in IDLE) and, in P1, the link
read of the head block. The two copies are registers. W1's address is not: its
bank comes from the write stage's steering, which takes ``rd_fire``, and its
row from ``nf`` or W1's tail register, as W1 opens a block or appends.
``rd_fire`` takes the compare of the grant input register with ``b_seq`` in
the cycle in which ARM starts. The same steering decides how W1's write merges
into ``cur`` and ``nx``, and the ``nx`` reload also runs from ``pf`` through
the link table's read port and the merge.

The chase's longest path therefore runs from the grant input register through
the grant compare, ``rd_fire``, the steering (bank, the used slots of that
bank, full, new block) and the merge or the row select into ``cur``, ``nx``,
``pf``, ``rd_bank`` and ``rd_row``. It must meet 1.111 ns at SS at synthesis,
by synthesis's estimate of the layout, and then in layout. At synthesis of the
final revision (``make rtl-final`` then ``make VARIANT=final part-synth``) the
partition meets the clock with 0 ps to spare (6 ps in the base revision), and
the latest path is the table's path from the ingress register into the oldest
unfinished pointer, not the chase. The depth of each path in cells, counted by
``python3 eco/logic_depth.py build/pob_part/VARIANT/synth.v`` with the
register's name:

====================================  ==========  ============
path into                             base        final
====================================  ==========  ============
``rd_row`` (``rr_q``)                 11          20
``rd_bank`` (``rb_q``)                15          20
``cur`` order bits                    14          26
``nx`` order bits                     12          25
``pf``                                14          22
oldest unfinished pointer (pob_btab)  21          25
====================================  ==========  ============

Every chase path of the final revision starts at the grant input register.
Should layout find the chase too slow, ARM can start from the held grant
alone, which takes the compare off the path and adds a cycle between the
grant and the first read.

The bypass data path runs from W1's data register to ``byp_q`` and from
``byp_q`` through the output multiplexer, both register to register.

Block release
~~~~~~~~~~~~~

A block is released when the cursor leaves it, which happens only once the
block is closed, or when the drain sends the batch's EOB beat. The tail block
of a batch that is still being written is never released, even when every
beat in it has been read, because W1 can still append to it or write its next
pointer. A released block is thus never written again by its old batch.

The cursor's block goes out on ``rel_vld`` and ``rel_blk`` in the cycle after
the drain leaves it. The bypass of an EOB beat that opens a new block also
releases the new block, on ``rel2_vld`` and ``rel2_blk`` in the same cycle.
pob_alloc takes both, and its free count can then rise by two while one block
is allocated.

Because each read block returns to the free list, a head batch occupies the
blocks of its unread beats and one more, and its length is not bounded.

Credits, reserve and truncation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit rules of section Credit accounting in a partition hold unchanged,
with ``avail`` counting the kept block as before. R stays a floor for the
general credits, with the same range.

Truncation is removed. In the base revision it started only when the oldest
unfinished batch was head of order, the drain head and granted, with no block
left to back a credit. In the final revision that batch streams, and the
blocks that it has been read from come back, so it needs no slot beyond the
store. ``sts_trunc`` and ``ERR_PART.trunc`` stay 0, ``DISCARDS[p]`` counts
dropped beats only, and the kept block is never used.

Younger batches are stored, not drained, until they become head of order, as
in the base revision. Their beats spend general credits, which never take the
unbacked free store below R. A younger batch is not truncated either. When
the store is full its cluster waits for credits, and once the batch is the
oldest unfinished it has the reserved pool and streams when it becomes head.
Every batch is therefore delivered whole, whatever its length. The
guaranteed length of 2R beats applies to the base revision only (section
Reserve and truncation (base revision)).

The head batch always gets a credit. A general credit goes out only when
``avail`` stays at least R + 16 - ``out_r`` after it. From then on ``avail``
falls only when a reserved credit goes out, and rises by one for each beat
appended to a block and for each block released. While the head is caught
up, every block that its beats opened has been released but its open tail
and the block that the cursor has just left, which stays in the release
register for one cycle. So when the head is caught up with no reserved credit
out, ``avail`` is at least R + 12 (the pool of 16, less the open tail block,
the block in the release register and two beats in W0 and W1), and a
reserved credit goes out. With a reserve of 0 and a pool of one credit the
head can wait for ever (section Findings, finding 1). The least R of 8 leaves
ample margin. The store can still fill while ``drn_stop`` or a late grant
holds the drain, and the cluster then waits for the raster engine or the
grant, not for a batch of its own.

Reset in mid-stream
~~~~~~~~~~~~~~~~~~~

A core reset clears the drain state as in the base revision. The new
registers that have a reset are the second release's valid bit and the
bypass qualifier of the read in flight. The cursor (``cb``, ``rv``,
``a_blk``, ``a_j``, ``rd_bank`` and ``rd_row``), the copies, ``b_tb``,
``b_cmp`` and ``byp_q`` have none, because the drain writes them in IDLE, in
P1 or in a bypass before it reads them. IDLE writes the cursor, ``cur``,
``pf``, ``b_tb`` and ``b_cmp`` in every cycle, so the drain leaves reset with
an empty cursor (``cb`` 0, ``rv`` 0) whatever the cursor held when the reset
came.

A reset in mid-stream can cut a batch whose first beats have left on
``ras_*`` while its cluster was still writing it. No EOB beat follows for
that batch. The clusters, the distributor and the raster engine are reset
with the block. After reset ``ras_vld`` is 0 until the first batch assigned
after reset is granted, and the first beat that the raster engine sees is
that batch's first.

Figures under cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench measures the figures of section Figures and how the bench measures
them on the final revision as follows.

- ``stream_gbps`` is taken over batches whose cluster sends one beat a cycle
  from the batch's first beat to its EOB, with ``ras_rdy`` high, whether the
  batch is stored before its grant or streams while written. Such a batch
  leaves one beat a cycle, so the figure must be at least 230. A batch whose
  cluster pauses has gaps inside it and does not count.
- ``handoff_cycles`` counts from a batch's EOB beat on ``ras_*`` to the next
  batch's first beat, when that batch had a stored beat, or its first beat in
  W1, in the cycle after the old head popped. It must be 8 at most, and is 5
  in the base revision's timing.
- ``stream_total_gbps`` is printed for information.

New state and signals
~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  =========================================
register (pob_drain)   bits  reset  meaning
=====================  ====  =====  =========================================
``rv``                 1     no     the beat at the cursor is stored and
                                    unread; ``rd_bank`` and ``rd_row`` hold
                                    its address
``cb``                 1     no     the cursor has a block
``a_j``                3     no     position in the block, 0 to 4 (4: every
                                    beat of a full tail block has been sent)
``b_tb``               7     no     the batch's tail block, following W1
``b_cmp``              1     no     the batch's EOB beat is written
``byp_q``              256   no     bypass data, loaded from W1
``p_byp``              1     yes    the beat in flight comes from ``byp_q``
``rel2_vld``           1     yes    second release
``rel2_blk``           7     no     its block
=====================  ====  =====  =========================================

The base revision's ``cur_tail``, ``eblk_q``, ``last_q``, ``eop_q`` and
``dh_granted`` are gone. Whether a block is closed is a compare with ``b_tb``,
and the EOB and EOP flags of a read come from ``cur`` in the cycle of the
read. The copies ``cur`` and ``nx`` keep the base revision's fields.

==========================  =====================  ===================================
signal                      from, to               meaning
==========================  =====================  ===================================
``w1_head``                 pob_wstage, drain      W1 writes a beat of the drain-head
                                                   entry in this cycle
``wr_bank``, ``wr_row``,    pob_wstage, drain      W1's write: bank and row, a new
``lk_new``, ``lk_pos``                             block, position of an append
``tw_eob``, ``lk_eop``,     pob_wstage, drain      its EOB and EOP flags and its data,
``wr_data``                                        for ``byp_q``
``dh_idx``                  pob_btab, wstage       index of the drain-head entry
``dh_has``                  pob_btab, drain        the drain-head batch has a block
``rel2_vld``, ``rel2_blk``  pob_drain, alloc       second release
==========================  =====================  ===================================

pob_btab frees the drain-head entry when its EOB beat is sent. In the final
revision that can be the cycle in which W1 writes the EOB beat and sets
``cmp``, so the check that a freed entry is complete accepts a ``cmp`` set on
the same edge. pob_credit has no truncation, and the ingress's truncation
input is tied low, so pob_ingress never discards.

The RTL holds these invariants by assertions:

- the copies equal the link table's entries of the cursor's block and of
  ``pf`` (a second read port of the link table serves the assertions alone,
  and synthesis removes it);
- a block that W1 opens is not one that the drain holds, and W1 writes no
  free block;
- the drain leaves only a closed block;
- each beat of a block is sent once, in order;
- W1 appends at the position that the copy expects;
- a released block is not free and not released twice in one cycle.

Cost
~~~~

Both revisions synthesized by the same flow, in the ``make signoff`` run of
release 1.6 (commit ``66322aa``; ``make VARIANT=base part-synth`` and, after
``make rtl-final``, ``make VARIANT=final part-synth``):

=====================  ==========  ==========  ===========
figure                 base        final       growth
=====================  ==========  ==========  ===========
cells                  16,262      17,656      1,394, 8.6%
flops                  5,428       5,685       257
clock gates            410         411         1
standard-cell area     2,690.2     2,864.2     174.0 um2,
                       um2         um2         6.5%
=====================  ==========  ==========  ===========

The area grows by less than the cell count because the additions are mostly
small multiplexer and compare cells, besides the 256 flops of ``byp_q``.

Utilization is the standard-cell area after the scan-flop swap plus the four
macros (5,617.9 um2), over the partition outline (16,221.4 um2). The swap
adds 395.7 um2 to the base revision's 5,428 flops, and in proportion 414.4
um2 to the final revision's 5,685. The base revision stands at (2,690.2 +
395.7 + 5,617.9) / 16,221.4 = 53.7%, which is above the near 51% that the
requirements expect of it, and the final revision at (2,864.2 + 414.4 +
5,617.9) / 16,221.4 = 54.8%, under the 55% of the requirements. At 55% the
outline holds 3,303.9 um2 of cells, 7.1% more than the base revision after
the swap (section Floorplan sized it for 8% over an earlier synthesis), and
the final revision takes 6.2% more.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol. ``make model`` runs each for the base
revision and for cut-through, runs each with a deliberately broken rule,
which must fail, and fails on any other outcome or on a run over five
minutes. The runs are outside CI, and their logs and counterexamples are
written under ``build/model/murphi``.

``model/murphi/link.m`` holds the messages between the distributor, the top,
two partitions with their clusters, and the raster engine: assignment,
announcement, credits of both classes, beats, grant and drain. One rule sends
or takes one message. A message that its receiver does not expect in its
state is an error: a beat of a batch that is not open, a beat whose class
differs from the partition's, a beat with no credit of its class, a grant for
a batch that is not the drain head, an announcement into a full table, and a
drained beat from a partition that does not own the head.

``model/murphi/pointer.m`` holds one partition cycle by cycle: I1, W0 with
its forward from W1, W1 with bank steering, the allocator with its bitmap,
``nf`` and link table, the open-batch table, the credit counts with the
RTL's issue rules, truncation, the drain's states, cursor, copies, forward
and bypass, the read in flight and the output register. One rule is one clock
cycle, whose inputs (a beat of any open batch, an announcement, a grant,
``drn_stop``) are chosen freely within the link rules. The drain reads at the
address that its copies give, so a copy that misses one of W1's writes shows
as a lost, repeated or wrong beat.

Both models check:

- ownership: a block is on the free list, in a release register, or owned by
  one batch, and only its owner writes, reads and releases it; every credit
  has a block behind it, and the free count matches the free list;
- data: every beat that leaves is the beat written (batch, index, EOB), and
  the drain never reads a slot that holds no beat (a slot is emptied when it
  is read or its beat is bypassed);
- order: batches leave in assignment order, and beats in order within each;
- deadlock: from every state, every batch can still be delivered.

Each model also takes one reset in mid-stream, after which every field that
has no reset is undefined. Reading an undefined field is an error, so the
models show that no such field is read before it is written. Cover
properties, which fail when they are never reached, show that the runs
contain every case of the drain's table (a read that leaves a closed block, a
read followed by W1's beat, a read that catches the writer, a bypass, a
forward, and a hold that takes W1's write into its copy), a drain caught up
at an open tail block, two releases in one cycle, W0 taking its tail from W1,
a truncated batch (base revision), and a head batch drained while its
cluster writes it. Further covers show the cases of the copies: W1 writing
the drain-head batch while the drain is in IDLE, P1 or P2, its EOB beat in
W1 during P1 or P2, a block opened after ``pf``, and the cursor moving into
``pf`` on the edge on which W1 writes that block.

The sizes of the runs follow. The link model has two clusters and two
partitions, and one beat fills a block of it. The pointer model has one
partition with blocks of four slots. Every run checks for deadlock.

==============================  ========  =======  =====  ======  ===  ========
run                             model     batches  beats  blocks  R    credits
==============================  ========  =======  =====  ======  ===  ========
``link_base``, ``link_cut``     link      3        1-3    3       0    1, 1
``pointer_base``,               pointer   3        1-3    5       0    2, 1
``pointer_cut``
``pointer_long_base``           pointer   3        1-5    4       0    1, 1
``pointer_long_cut``            pointer   3        1-5    4       1    1, 1
``pointer_cut_rsv1``            pointer   3        1-4    4       1    1, 1
``pointer_cut_stream``          pointer   1        1-12   5       0    2, 1
``link_cut_no_floor``,          link      3        1-3    3       0    1, 1
``link_base_class``
``pointer_cut_bypass_first``,   pointer   3        1-3    5       0    2, 1
``pointer_base_no_forward``,
``pointer_cut_prep_w1``
``pointer_cut_rsv0``            pointer   3        1-4    4       0    1, 1
``pointer_cut_after_pf``,       pointer   1        1-9    5       0    2, 1
``pointer_cut_roles``
==============================  ========  =======  =====  ======  ===  ========

The credits are those of the reserved and the general pool. The open-batch
table has two entries (NB), or one in the runs with one batch.

The long-batch runs reach the cases that need five beats (two releases in one
cycle, truncation in the pointer pipeline). Their reserve differs by revision
because the base revision truncates only when the store is full, and because
R = 0 deadlocks under cut-through at that size (finding 1 below). The stream
run holds one batch that spans up to four blocks while the drain reads it.
It reaches a block opened after ``pf`` and the cursor's move into a block on
the edge on which W1 writes it, which need a batch of at least eight beats.
Back-to-back batches with no cycle between them are reached at the default
size. The pointer model needs two reserved credits, because with one in each
pool a batch never has two beats back to back, and the W0 forward and a drain
that follows its writer at one beat a cycle were not reached. It needs a
store of five blocks, because the RTL's general issue asks for R + 4 free
blocks beyond the staged beats and the outstanding general credits.

To write the models the following was decided, and is stated above:

- the bypassed beat is also written to the store;
- the drain's copies take W1's writes on the same edge, for the roles that
  the blocks have after it;
- a beat that W1 writes while the drain is caught up and not sending has its
  address forwarded;
- a block is released only when the cursor leaves it closed or at EOB, with
  two releases a cycle;
- the read decision uses no signal of W1 but its entry index;
- the drain prepares a batch as soon as its entry is valid, and takes W1's
  writes and its EOB flag in IDLE, P1 and P2;
- a freed entry may have its ``cmp`` set on the same edge.

The pointer model keeps whether the cursor's block and ``pf`` are closed in
two registers (``cur_cl``, ``nx_cl``) and asserts in every cycle that they
agree with the compare with ``b_tb``. The broken runs of the copy rules
leave this assertion out, so that they end on the lost or wrong beat. Kept in
``pointer_cut_after_pf``, it fails in the cycle in which the cursor enters
``pf`` with its copy open (16,748 states).

What they leave out: the link model stores one beat a block and has no
pipeline timing, and it takes the dispatch gap (section The link) as an
order, so that a cluster sends a batch only after its announcement has
landed. The pointer model has no EOP flags, lets the grant come at any time
after the previous batch has left, returns credits to the cluster in the
cycle of issue, and leaves the merge and its skid buffer out (``drn_stop`` is
a free input). Neither covers the register port or a change of ``cfg_rsv``.

Findings
~~~~~~~~

1. Under cut-through, with R = 0 and one reserved credit, the head batch can
   wait for ever (run ``pointer_cut_rsv0``). In the counterexample, batch 0
   is head of order and granted, with one beat written, alone in its open
   tail block. Batch 1, younger, is finished and fills a second block with
   general credits. The cluster holds a general credit and has no batch to
   spend it on, because batch 2 cannot be announced while the table is full.
   Of the two free blocks, one is the kept block and one backs that credit,
   so ``avail`` is 0 and no reserved credit goes out, before or after the
   drain has sent the beat. The base revision leaves the same state by
   truncating batch 0. Resolution: the bound in section Credits, reserve and
   truncation, which the least R of 8 meets. The model passes at R = 1 with
   the deadlock check on (run ``pointer_cut_rsv1``).
2. Under cut-through, general credits that ignore the floor deadlock the
   block (link model, broken rule): the younger batches fill the store, and
   the head batch, granted and unfinished, has no block for its next beat.
   The base revision ends it by truncation. The floor is therefore kept in
   the final revision.
3. While the models were written, the bypass of an EOB beat that opens a new
   block was found to release two blocks in one cycle, and a bypassed EOB beat
   to free its entry on the edge that sets ``cmp``. Both are stated above.
4. The first rules for the drain's copies lose or misread beats in three
   cases, which the first runs, with batches of at most five beats, did not
   reach. The broken runs keep each of these rules and fail.

   - A block opened after ``pf`` is not taken into ``nx`` (run
     ``pointer_cut_after_pf``). Beats 0 to 3 fill block A and beat 4 opens
     block B before the grant. The drain reads beats 0 to 2 and is stopped.
     Beat 6 then finds bank 0 of B full and opens block C on the edge on
     which the drain reads A's last beat. The cursor enters B with B's copy
     open, reads beats 4 and 5, and takes beat 7, in C, as the next beat, so
     beat 6 is lost.
   - W1's write is not taken while the drain is in IDLE, P1 or P2 (run
     ``pointer_cut_prep_w1``). Batch 0 has one beat and batch 1 follows it
     with no cycle between them. Batch 0's EOB beat goes by the bypass and
     frees its entry. In the next cycle W1 writes batch 1's first beat and
     opens its first block, while the drain in IDLE sees no block and goes to
     ARM with an empty cursor. On the grant the drain takes batch 1's second
     beat as its first, so beat 0 is lost.
   - The copies take W1's write by the roles that they had before the
     cursor's move on the same edge (run ``pointer_cut_roles``). The drain
     reads beats 0 to 3 of block A as they are written. With ``drn_stop``
     high, beat 4 opens block B and is forwarded, and the cursor moves into
     B, but ``cur`` keeps A's copy of four beats. The drain reads beat 4 and
     then takes the next address from A's order bits, bank 1 slot 0 of B,
     which holds no beat while beat 5 is still in W0.

   Resolution: the copy rules of section The cursor and the copies of the
   link entries. With them the model passes at the default size, which
   contains back-to-back batches, and in the stream run, which contains a
   block opened after ``pf`` and the cursor's move into a block that W1
   writes on the same edge. The counterexamples are kept cycle by cycle in
   ``doc/reports/model/copies.txt``.

``make model`` on this revision of the models:

=============================  ==========  =======  ================
run                            states      seconds  result
=============================  ==========  =======  ================
``link_base``                  2,159,138   98       no error
``link_cut``                   1,674,678   63       no error
``pointer_base``               148,050     24       no error
``pointer_cut``                215,458     33       no error
``pointer_long_base``          498,162     74       no error
``pointer_long_cut``           1,135,834   160      no error
``pointer_cut_rsv1``           442,146     57       no error
``pointer_cut_stream``         192,290     20       no error
``link_cut_no_floor``          1,727,062   78       fails as it must
``link_base_class``            33,161      1        fails as it must
``pointer_cut_bypass_first``   3,520       0        fails as it must
``pointer_base_no_forward``    2,552       0        fails as it must
``pointer_cut_rsv0``           461,250     61       fails as it must
``pointer_cut_after_pf``       34,314      2        fails as it must
``pointer_cut_prep_w1``        17,710      2        fails as it must
``pointer_cut_roles``          8,352       0        fails as it must
=============================  ==========  =======  ================

The seconds are those of the verifier alone, with two threads, or one in the
last three runs. With the compilation of each verifier the whole target took
1,253 seconds. A run that fails stops at its first error. With two threads
its state count differs from run to run. With one thread the search is
breadth first, so the counterexample is a shortest one and the same in every
run.

The broken rules that each model must catch, and what it reports:

=================================  ============================  ==========================================
run                                broken rule                   the model's report
=================================  ============================  ==========================================
``link_base_class``                the partition classes a beat  beat class differs between cluster and
                                   by its drain head             partition
``link_cut_no_floor``              general credits ignore the    every batch can still be delivered:
                                   floor (finding 2)             violated
``pointer_base_no_forward``        W0 reads the table tail       beat out of order or lost: two back-to-back
                                   without W1's forward          beats take the same slot
``pointer_cut_bypass_first``       the bypass goes ahead of      bypassed beat is not the next one
                                   stored unread beats
``pointer_cut_rsv0``               R = 0 with one reserved       every batch can still be delivered:
                                   credit (finding 1)            violated
``pointer_cut_after_pf``           the copies miss a block       bypassed beat is not the next one
                                   opened after ``pf``
                                   (finding 4)
``pointer_cut_prep_w1``            W1's write is not taken in    bypassed first beat does not open the
                                   IDLE, P1 and P2 (finding 4)   batch
``pointer_cut_roles``              the copies take W1's write    read of a slot that holds no beat
                                   by the roles before the
                                   cursor's move (finding 4)
=================================  ============================  ==========================================

Each finding is a test of the transaction model (``model/test_cut_through.py``)
and a case for the benches (section Cases for the benches). The three cases of
finding 4 are the tests ``test_ct_block_opened_after_pf``,
``test_ct_back_to_back_batches`` and ``test_ct_cursor_moves_into_new_block``,
whose drain reads through the same copies. Each fails on a model that keeps
the corresponding first rule (``run_tests.py --mutants``).

Cases for the benches
~~~~~~~~~~~~~~~~~~~~~

The benches of both levels must cover these cases on the final revision, and
keep every base case passing on the base revision:

- a batch drained while written, with its first beat on ``ras_*`` before its
  cluster sends the EOB beat, and ``stream_gbps`` over such batches;
- the bypass at an empty store: a granted head batch whose every beat goes by
  the bypass, 7 cycles from ``gc_*`` to ``ras_*``;
- the cluster stalling mid-batch while its batch is head, with gaps on
  ``ras_*`` inside the batch;
- ``drn_stop`` while the drain is caught up, so that the next beats are
  forwarded, stored and read, and the drain returns to the bypass;
- two back-to-back beats of the head batch while the drain is caught up and
  stopped (the W0 forward);
- a 5-beat batch sent by the bypass, whose EOB beat opens a block: two
  releases in one cycle;
- a head batch longer than the store with ``ras_rdy`` low for long stretches:
  no truncation, ``ERR_PART.trunc`` 0 (the base revision's truncation case,
  run on the final revision);
- finding 1 at full size: the cluster holds its general credits with no
  younger batch to spend them on, younger finished batches fill the store to
  the general floor, ``cfg_rsv`` is 8, and the head batch streams with
  ``ras_rdy`` toggling;
- finding 2 at full size: younger batches at the general floor while a long
  head batch streams;
- a reset in mid-stream while a head batch streams, then a new stream, with an
  access in the first cycle after reset;
- a block opened two blocks ahead of the cursor: a head batch with blocks A
  and B stored before its grant, ``drn_stop`` high after its first read while
  the cluster sends on until block C opens, then low again, so that the drain
  reads A, B and C in order and releases each (review table, CR-1);
- back-to-back batches of one cluster with a 0-cycle gap, so that the next
  batch's first beat is in W1 while the drain is in IDLE, both with and
  without the next grant held (review table, CR-2);
- the EOB beat of the drain-head batch in W1 while the drain is in P1 or P2,
  with the batch's earlier beats stored before (review table, CR-2);
- the cursor leaving a block on the edge on which W1 opens the next block or
  appends to ``pf``, with ``drn_stop`` high in the next cycle (the 7-beat
  example of section Write-to-read bypass with ``drn_stop`` at t+8, and the
  same with a batch of 8 beats stored in two blocks) (review table, CR-3).
