Thunersee-POB: scan chains and the chain flush
==============================================

Every flop of both levels is a scan flop on a chain that the flow stitches,
four chains in each partition and eight of the top's own, one clock domain a
chain (project specification, sections Scan chains and Clocks, reset and
scan). Sign-off does not trace scan chains, so each chain is traced through
the netlist and flushed in simulation by the project's own check.

1. What is run
--------------

``make scan-flush`` (``tests/scan/scan.mk``), or
``bash tests/scan/run_flush.sh``, checks both levels. It writes to
``build/scan/`` only, uses at most 4 threads, and exits 0 only if every
check of both levels passes. A missing netlist or report fails the run.

Stages, each one file:

- Cell models: ``yosys read_liberty`` writes a functional model of every
  cell of the kit's Liberty (TT, RVT, LVT and SLVT, where they lie) into
  ``build/scan/cells/cells.v``. The clock gate and the SRAM come from
  ``tb/models``. Cells with no pins (fillers, taps) are left out of the
  netlist copies.
- Netlists: ``build/pob_part/base/final.v``. For the top, the newest of
  ``final.v``, ``cts.def`` and ``place.def`` under ``build/pob_top/base``;
  a DEF is written as Verilog by openroad (``tests/scan/def_to_verilog.tcl``).
  ``TOP_NETLIST=FILE`` names another.
- Structure (``tests/scan/trace_chains.tcl``, tclsh): each chain is walked
  back from ``scan_out[k]``, through buffers and inverters, from each scan
  flop's ``QN`` to its ``SI``, and at the top through the partition's own chain.
  It fails unless:

  - ``scan_out[k]`` reaches ``scan_in[k]`` through repeaters and scan flops
    only; at the top, chain ``k`` of ``u_partp`` lies on port ``p*S + k``
    (project specification, section Ports of pob_top);
  - every flop of a chain has one clock port and edge (one clock domain a
    chain);
  - no chain holds more than 1,500 flops;
  - the chains that a level stitches are balanced within 10% in each clock
    domain;
  - each chain's length equals the flow's report of the stage that stitched
    it;
  - every flop is a scan flop, every scan flop lies on one chain, and the
    ``SE`` pin of every scan flop, clock gate and partition comes from
    ``scan_en`` through repeaters, not inverted;
  - at the top, exactly as many synchroniser wrappers are found as the flow
    expects (``::LVL(sync_wrappers)``, 4), and each first stage is followed
    on its chain by its own second stage, so no chain ends on one.

- Flush (``tests/scan/scan_flush_tb.sv`` in Verilator, ``--binary
  --timing``): ``scan_en`` at 1, ``clk`` and ``reg_clk`` in phase at the
  shift period of 10 ns, the other inputs left open. Every chain is shifted at
  once. Chain ``k`` takes 0 for W cycles (W = longest expected chain + 16),
  a single 1 at cycle W + k mod 16, zeros, then 0011 repeated from phase
  ``k`` for 2W cycles. The bench measures each chain's length from the
  walking one and its parity from the flushed output. It fails unless the
  length equals the flow's report, the parity equals the netlist's, and at
  every cycle from L - 1 on ``scan_out[k]`` equals ``scan_in[k]`` of L - 1
  cycles before, xor the parity. The staggered ones make a chain fed from a
  neighbour's port come out a cycle off. The run ends ``BENCH PASS``.

The flow's report: for ``pob_part``, ``reports/scan_chains.txt`` of the
placement stage. For ``pob_top``, the clock stage's summary
(``restitch_clk``, ``restitch_reg_clk`` in ``reports/cts_summary.txt``),
since that stage stitches the top's chains again. Before it, the placement
summary's ``top_chain_lengths`` is used. A domain's lengths go to its chains in port
order. The top's ``reports/scan_chains.txt`` is not used: its walk stops at
the buffers that repair puts on the scan ports, and it reads length 0 or
``reaches_out 0`` for all eight of the top's chains (clock stage of
2026-12-24 00:42).

Time: 4 min 14 s to 5 min 32 s for both levels over four runs of
2026-12-24 on the same machine, shared with other jobs. The two Verilator
builds run side by side with 2 threads each; the top's, with eight
partitions, takes 4 to 5 min of it (4 min 24 s alone with 4 threads, on the
routed top). The structural traces take 4 s and 10 to 14 s, and each flush runs
5,524 shift cycles in under a second. ``make scan-flush-broken`` takes
3 min.

2. Chains
---------

From the run of 2026-12-24 06:25 (``make scan-flush``, 5 min 17 s): the
partition's routed ``final.v`` of 05:10 and the top's routed and ECO'd
``final.v`` of 06:15. Parity 1: ``scan_out`` is the inverse of the bit that
went in. Each SDFH flop inverts (``QN`` only). Chains 34 and 38 of the top
carry one more inversion (an inverter that repair left on the way), so
their parity is 0. The bench takes each chain's parity from the netlist.

pob_part (``final.v``, routed):

=====  ==========  ======  ======  ======  ================================
chain  port        length  flow    parity  domain
=====  ==========  ======  ======  ======  ================================
0      scan_in[0]  1357    1357    1       clk
1      scan_in[1]  1357    1357    1       clk
2      scan_in[2]  1357    1357    1       clk
3      scan_in[3]  1357    1357    1       clk
=====  ==========  ======  ======  ======  ================================

- 5,428 scan flops, all on the four chains. Balance 1,357/1,357 (1.000).
- Structure: pass. Flush: pass, no mismatch.

pob_top (``final.v``, routed, after the ECO stage), with eight copies of the
partition's ``final.v``:

=======  ==============  ======  ======  ======  ========================
chains   ports           length  flow    parity  domain
=======  ==============  ======  ======  ======  ========================
0 - 31   scan_in[0:31]   1357    1357    1       clk (``u_part0`` to
                                                 ``u_part7``, 4 each)
32 - 38  scan_in[32:38]  1205    1205    1; 0    clk (top's own; parity 0
                                                 on 34 and 38)
39       scan_in[39]     83      83      1       reg_clk (top's own)
=======  ==============  ======  ======  ======  ========================

- The top's own 8,518 scan flops, all on chains 32 to 39. Balance of the
  top's own chains: clk 1,205/1,205, reg_clk one chain.
- Over the whole block the clk chains run from 1,205 to 1,357 flops (1.126).
  The top's chains are shorter by the room that the port count leaves
  (implementation flow, section Sizing, with ceil(1.1 x flops / 1,500)
  chains a domain). The shift time is the longest chain's, 1,357 cycles.
- Structure: pass. Flush: pass, all 40 chains, no mismatch.
- The restitch puts each synchroniser's second stage right after its first
  and moves a cut that would end a chain on a first stage. Chain 39 ends on
  the second stage of the reg_clk reset synchroniser.

Storage that is not a scan flop:

==========================  ======  ======  ==================================
cell                        part    top     why
==========================  ======  ======  ==================================
``ICGx1_ASAP7_75t_R``       410     180     clock gate (a latch); ``SE`` on
                                            ``scan_en``, so it is open in shift
``fakeram_256x128``         4       0       SRAM macro; data only, not scanned
==========================  ======  ======  ==================================

Synchroniser first stages are the ``sync_first`` registers of the four
``pob_sync`` instances, the reset synchronisers in pob_top and the request
and acknowledge synchronisers in pob_regs. ``pob_part`` has none: its
``rst_n`` arrives synchronised (project specification, section Ports of
pob_part), and its own reset flop is a retiming stage. The table is the
trace of the base top's clock-stage ``cts.def`` of 2026-12-26 08:54, built
with the ``pob_sync`` RTL (``run_flush.sh top``, run of 09:04, structure and
flush passed), in which each first stage is followed by its own
``sync_last``.

==============================  =====  ===========  ======
instance                        chain  position     end?
==============================  =====  ===========  ======
``u_sync_rst_c``                32     976 of 1205  no
``u_sync_rst_r``                39     82 of 83     no
``u_regs.u_sync_req``           32     9 of 1205    no
``u_regs.u_sync_ack``           39     44 of 83     no
==============================  =====  ===========  ======

3. The failing inputs
---------------------

``make scan-flush-broken`` (``run_flush.sh broken``) makes broken copies of
the partition's netlist and three of the top's
(``tests/scan/break_netlist.tcl``) under ``build/scan/broken_*``. It passes
only if each copy fails, and a top copy must add faults to those of the intact
top. Run of 2026-12-24, on the partition's ``final.v`` of 23:43 and the
top's ``cts.def`` of 00:28: 2 min 56 s, every copy failed. The
``top_sync`` copy failed in the run of 2026-12-26 09:07 on the base top's
``cts.def`` of 08:54, built with the ``pob_sync`` RTL (1 min 46 s, every copy failed).

===============  =============================  ==================================
copy             change                         what fails
===============  =============================  ==================================
``cut``          ``SI`` of chain 1's 500th      trace: chain 1 tied to 0 after 858
                 flop tied to 0                 flops, 499 flops on no chain.
                                                Flush: "the walking one never came
                                                out" on chain 1
``swap``         ``SI`` of chain 2's 300th and  trace: chain 2 holds 757 flops, the
                 900th flops exchanged          flow 1357; 600 on no chain. Flush:
                                                chain 2 length 757, flow 1357
``plain``        chain 0's 700th flop made a    trace: a DFFHQNx1 on chain 0, not a
                 plain DFFHQNx1                 scan flop
``se``           ``SE`` of chain 3's 100th      trace: ``SE`` from a constant, not
                 flop tied to 1                 ``scan_en``
``top_clock``    a flop of top chain 32         trace: chain 32 mixes ``clk``
                 clocked from ``reg_clk``       (1,204) and ``reg_clk`` (1)
``top_ports``    ``u_part0``'s ``scan_in[0]``   trace: ``scan_out[0]`` reaches
                 and ``scan_in[1]`` exchanged   ``scan_in[1]`` and the reverse
``top_sync``     ``u_regs.u_sync_ack``'s        trace: ``u_regs.u_sync_ack`` has
                 ``sync_first`` renamed         ``sync_last`` but no
                                                ``sync_first``
===============  =============================  ==================================

The ``cut`` and ``swap`` copies are traced and flushed, and the other five are
traced only.

4. What is not checked
----------------------

- Capture: no pattern is launched or captured, and no fault coverage is
  measured. The flush proves the shift path only.
- Timing: the flush is zero-delay, from the cells' Liberty functions.
  Setup and hold of the shift paths belong to sign-off's shift mode.
- The clock gate is the project's model (``tb/models``), a latch that holds
  ``ENA | SE``, and the kit's cell is taken to behave so.
- Values from the chains into the functional logic, and from functional
  inputs into the chains, beyond the ``SE`` trace: with ``scan_en`` at 1
  every scan flop takes ``SI``.
- The SRAMs' contents. There is no memory test.
- The top is checked on its clock-stage DEF until its routed ``final.v`` is
  newer, because the route stage does not stitch again.
- Lockup latches: none is needed, since each chain holds one clock and one
  edge, and the trace fails a chain that mixes them.

5. Settled here
---------------

- Balance: the project specification (section Scan chains) asks for chains
  within 10% of each other, one clock domain a chain. The ``reg_clk`` domain
  holds 83 flops, so no chain of it can be within 10% of a ``clk`` chain, and
  the top's clk chains are shorter than the partitions' by the port count's
  10% of room. The check therefore holds each level's own chains within 10% in
  each domain, and prints the whole block's spread for information.
- Synchroniser first stages: every register that ends in ``sync_first`` of a
  ``pob_sync`` instance (``u_sync_rst_c``, ``u_sync_rst_r``,
  ``u_regs.u_sync_req`` and ``u_regs.u_sync_ack`` at the top, none in the
  partition), with ``sync_last`` of the same instance as its second stage.
  The clock stage (``flow/pob_top/sync.tcl``, ``restitch.tcl``) and the trace
  find them by these names and stop when a first stage has no second stage
  or when the count differs from the four expected, so a rename cannot drop
  the rule. A first stage must not end a chain, because an output port then
  loads it.
- ECO revisions (eco1 on ``8892e4d``; none is built now): a functional ECO
  keeps the final revision's chains and may splice registers out of them.
  ``make scan-flush VARIANT=eco1`` therefore
  takes as the flow's lengths the final revision's traced chains, from that
  revision's own flush, less the registers that the ECO stage removed
  (``flow/common/eco_chains.tcl``). eco1 removes three registers of the
  register port, so its chain 32 holds 1,204 flops and chain 39 holds 81
  (``runs/eco1-flat-scan.rst``). An ECO that adds a register stops this step,
  since no report places the new register in a chain.
