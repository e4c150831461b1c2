Thunersee-POB: interface of pob_top
===================================

``pob_top`` takes beats from eight geometry clusters over credit links and
the assignment order from the batch distributor, and delivers the batches in
that order on the raster output. Configuration and counters sit behind a
register port on ``reg_clk``. What is seen at the ports and registers is
given here fully enough to verify the block from outside, and the project
specification holds the rules behind it. Cycles are ``clk`` cycles unless ``reg_clk`` is named, and a
transfer on a valid/ready pair happens at the rising edge at which both are
1. The last column of each table names the top testbench run that checks
the row (``pob_top_tb +test=NAME``). The tables state the final revision
(project specification, section Levels and names). The base and final
revisions differ only where a row says so.

Ports
-----

=====================  ==========================================================  ======================
port                   what is seen                                                checked by
=====================  ==========================================================  ======================
``gcN_vld/data/sb``    One beat a cycle at most. A beat sent from the 5th edge     workload, errors,
                       after ``rst_n`` falls up to the 4th edge after it rises     reset_first (the
                       is ignored and not counted, and one is taken from the 5th   rise)
                       edge after the rise on. A beat sent without a credit of
                       its class, or with a seq that is not open, is dropped
                       and counted (``ERR_PART.drop``, ``DISCARDS``).
``gcN_crd[1:0]``       One-cycle pulses, each worth one beat; both may pulse in    all runs (credit
                       one cycle. None while ``CTRL.en`` is 0. At most 16          counts), review,
                       general and 16 reserved outstanding. At rest with the       reset_ports
                       store empty, exactly 16 reserved and
                       ``min(16, 111 - R)`` general are out, or more general
                       after a rise of R, until the cluster spends them. 0
                       from the 6th edge after ``rst_n`` falls.
``asg_vld/seq/cl``     The distributor holds the three until the transfer.         asg, gap
``asg_rdy``            Registered. 0 while the FIFO or any cluster has two or      asg, reset_first,
                       fewer free entries. 0 from the 4th edge after ``rst_n``     reset_ports
                       falls. The first assignment after a reset is taken on
                       the 6th edge after ``rst_n`` rises.
``ras_vld/data/sb``    Batches in assignment order, each whole and ending in its   every run,
                       EOB beat, or truncated (its first beats, then its EOB       reset_ports (the
                       beat). ``ras_*`` hold while ``ras_vld`` is 1 and            reset edges)
                       ``ras_rdy`` 0. At 230 Gb/s or more while the owning
                       partition holds data; at most 8 cycles from one batch's
                       EOB beat to the next stored batch's first beat. In the
                       base revision that batch counts as stored when its EOB
                       beat was on ``gc_*`` at least 3 cycles before the old
                       batch's EOB beat on ``ras_*``. Inside a batch that
                       leaves while its cluster still writes it (not in the
                       base revision), ``ras_vld`` is 0 only while the next
                       beat is not ready to leave, and a beat leaves 7 cycles
                       after it was on ``gc_*``, or up to 9 after a stall
                       (``ras_rdy`` at 0). A reset clears ``ras_vld`` on the
                       3rd edge after ``rst_n`` falls whatever ``ras_rdy`` is,
                       so the hold ends there, and ``ras_vld`` is 0 from the
                       4th edge.
``ras_rdy``            May change in any cycle.                                    stalls
``reg_req`` and the    Four-phase handshake on ``reg_clk``; the fields are held    regs, reset_first,
request fields         until ``reg_ack`` rises, and no request starts while        reset_min; the
                       ``reg_ack`` is 1. A request held high after ``reg_ack``     second take is
                       has risen starts nothing, because ``reg_ack`` stays 1       not checked
                       until ``reg_req`` falls. Once ``reg_ack`` has risen, the
                       host lowers ``reg_req`` before ``rst_n`` falls. A request
                       still held when the port leaves a reset counts as a new
                       one, and the access is made again after the reset with
                       a second ``reg_ack``.
``reg_ack``            Rises once for each request, falls after ``reg_req``        every run (host
                       falls. Never rises with ``reg_req`` low. A reset of         monitor), reset_reg
                       ``reg_clk``'s domain clears it from the 3rd ``reg_clk``
                       edge after ``rst_n`` falls, even while ``reg_req`` is 1.
``reg_rdata``          Valid and stable while ``reg_ack`` is 1 after a read.       regs
``scan_en/in/out``     ``scan_en`` is 0 in functional mode; ``scan_out`` is 0 in   four-state run
                       the RTL.
=====================  ==========================================================  ======================

Registers
---------

Registers are read and written through the register port. A read returns the
value at the core cycle of the access, a few ``clk`` cycles after the request
is taken. Counters are 32 bits and wrap. Bits that a row does not name read 0
and ignore writes.

==========  ==============  =============================================  ==================
address     name            what is seen                                   checked by
==========  ==============  =============================================  ==================
0x000       CTRL            bit 0 ``en``, reads as written; reset 0        regs
0x001       ID              0x0B0B_0002 (base: 0x0B0B_0001); writes are    regs
                            ignored
0x002       ERR_TOP         bit 0 set by a seq gap; write 1 clears         gap, regs,
                                                                           seq_repeat
0x003       ERR_PART        bit 2p drop, bit 2p+1 truncation; write 1      errors, regs
                            clears
0x008+p     CFG_RSV[p]      reads the written word clamped to 8..96;       regs
                            reset 32
0x010+p     BEATS_IN[p]     beats that reached partition p                 every run (end)
0x018+p     BATCHES_OUT[p]  batches of cluster p whose EOB beat left       every run (end)
0x020       BEATS_OUT       beats delivered on ``ras_*``                   every run (end)
0x021       STALL_CYCLES    cycles with ``ras_vld`` 1 and ``ras_rdy`` 0    every run (end)
0x028+p     DISCARDS[p]     beats dropped or discarded at partition p      errors, regs
other       none            reads 0, writes are ignored                    regs
==========  ==============  =============================================  ==================

Where requests meet
-------------------

=========================================  ====================================================  ==============
case                                       outcome                                               checked by
=========================================  ====================================================  ==============
A register written and read in one cycle   Cannot happen: the port carries one access at a       regs
                                           time. Back-to-back accesses see each other in
                                           order: a read after a write returns the written
                                           value.
A W1C write in the cycle of the event      The event wins: the bit stays set.                    not checked
                                                                                                 (one cycle)
A counter read in the cycle of its event   The read returns the value before or after the        regs (bounds)
                                           event; the order is free.
A beat and a credit in one cycle           Independent: the credit is counted from the next      all runs
                                           cycle, and a beat never spends a credit that
                                           arrives in the same cycle.
``CFG_RSV`` written under traffic          Takes effect in the partition a few cycles after      regs, reset
                                           the access. A rise stops general credits until the
                                           store has room; a fall eases at once. Credits
                                           already out stay valid.
``CTRL.en`` cleared under traffic          Credits stop within 64 cycles; credits out stay       regs
                                           valid and the stream completes.
An assignment that repeats a seq, or       Sets ``ERR_TOP.seq_gap``; the expected seq becomes    gap,
skips one                                  ``asg_seq + 1``; the batch is kept and delivered      seq_repeat
                                           in assignment order. A wrap from 16383 to 0 is no
                                           gap.
Beats of a seq assigned twice to one       The beats join the older batch until its EOB beat     seq_repeat
cluster                                    is taken, so the cluster sends the two batches one
                                           after the other. Each is delivered whole, in
                                           assignment order.
A register access during reset             If ``reg_ack`` rises before the reset, the access     reset_first,
                                           happened before it, and a core reset clears what it   reset_min; the
                                           wrote. A request still held when the register port    second
                                           leaves reset is taken again as a new one, takes       acknowledge is
                                           effect after the reset and has its ``reg_ack`` after  not checked
                                           it. A request whose ``reg_ack`` rose before the
                                           reset is so made and acknowledged twice, unless the
                                           host lowered ``reg_req`` before ``rst_n`` fell.
A write held across a reset                Made after the reset, and twice if the core had       reset_min,
                                           made it before the reset as well. Most registers      reset_core,
                                           keep the value of one write. A write of 1 to          reset_reg
                                           ``CTRL.en`` sets it again once the core has left      (``CFG_RSV``);
                                           reset, whether or not the clusters have, so software  ``CTRL`` and the
                                           writes ``CTRL.en`` after the clusters have left       W1C registers
                                           reset. A repeated write of 1 to ``ERR_TOP`` or        not checked
                                           ``ERR_PART`` clears an event logged between the two
                                           writes, so software reads the error registers after
                                           a reset.
A reset of one domain alone                Takes place while the other domain's clock is         reset_core,
                                           stopped, its last edge at least one of its periods    reset_reg (their
                                           before ``rst_n`` falls and its next no earlier than   clocks stop
                                           20 ns after ``rst_n`` rises. Leaves the other domain  shorter than
                                           as it was and performs no access by itself. A         the rule)
                                           request that the host holds across it is served
                                           after it. An access acknowledged before a core reset
                                           is cleared by it.
=========================================  ====================================================  ==============
