Thunersee-POB: port budgets
===========================

Every port of both levels is timed against the mean clock arrival at the
block's registers (DR-7), and each level owns a fixed share of the cycle at
its ports. The outside delays of the top are the targets of the block
implementation specification, and the shares inside follow the project
specification, sections Clocking and Budgets. The constraints are
``flow/pob_top/func.sdc`` and ``flow/pob_part/func.sdc``, and sign-off holds
them to the budgets below through ``signoff/pob_top.toml`` and
``signoff/pob_part.toml``.

All times are at SS 0.63 V 100 C unless a row names another corner. The SDCs
are in ps and fF.

1. The frame
------------

- Clocks: ``clk`` 1,111 ps and ``reg_clk`` 5,000 ps in functional mode, and both
  10,000 ps in scan shift. ``reg_clk`` is asynchronous to ``clk`` in both
  modes.
- Uncertainty: 30 ps setup and 8 ps hold on both clocks, at every corner and
  in both modes.
- OCV: 5% early and 5% late on cells and nets, at every corner.
  ``fakeram_256x128`` has one view for all corners. Sign-off takes it as
  typical, and its cells are derated by 10%.
- Every port delay counts from the mean clock arrival at the registers, not
  from the clock pin (DR-7). Each SDC takes the frame from
  ``at_mean_arrival`` (``source /opt/signoff/sdc.tcl``): ``-clock`` alone
  before the clock tree, and a reference pin at the register nearest the mean
  after it.
- Clock insertion at SS (project specification, section Clocking): at most
  250 ps from the root to each partition's clock pin, at most 200 ps inside a
  partition, at most 450 ps to any register. The top's own registers are
  balanced to the partitions' flops, so the mean at the top and the mean inside
  each partition are one arrival, about 450 ps after the root.
- The partition's tree takes 170.3 to 187.9 ps from its clock pin to its
  registers at SS (mean 178.8 ps) and 113.0 to 129.2 ps at FF (mean
  120.3 ps) in the base, and 172.8 to 190.1 ps at SS in the final, on
  sign-off's parasitics (``make part-classes SO=build/signoff/pob_part-base``
  after ``make signoff`` on ``66322aa``), so both meet the
  200 ps. The base's window of 18 ps at SS and 16 ps at FF leaves the top
  about 82 ps of the 100 ps over the block.
- Port registers sit within 30 ps of that mean. The partition's share of a
  port below includes that offset.
- The least delay of every port is 0 at both levels. Each level holds its own
  ports against data that changes at the mean arrival.

2. Top ports
------------

Functional mode. The outside delays are the requirements' (Targets) and are
locked in ``signoff/pob_top.limits.toml``, except the scan ports, which the
requirements leave open. Inside is what the top has from its pin to the
register, or from the register to its pin: period - 30 ps - outside.

==============================  =====  =======  =======  =======  ====================================
ports                           dir    clock    outside  inside   where the register is
==============================  =====  =======  =======  =======  ====================================
``gcN_vld``, ``gcN_data``,      in     clk      445      636      partition N's I0 register, 4 um
``gcN_sb``                                                        below the north edge
``gcN_crd``                     out    clk      610      471      partition N's credit register
``asg_vld``, ``asg_seq``,       in     clk      500      581      pob_asg skid buffer, south band
``asg_cl``                                                        centre
``asg_rdy``                     out    clk      500      581      pob_asg
``ras_vld``, ``ras_data``,      out    clk      500      581      pob_merge ``ras_*``, south centre
``ras_sb``
``ras_rdy``                     in     clk      500      581      pob_merge skid buffer
``reg_req``, ``reg_wr``,        in     reg_clk  2,500    2,470    pob_regs, west end
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``      out    reg_clk  2,500    2,470    pob_regs
``scan_en``, ``scan_in``        in     clk      500      581      first flop of a chain
``scan_out``                    out    clk      500      581      last flop of a chain
``scan_in``, ``scan_out`` of    in,    reg_clk  500      4,470    first and last flop of the top's
the top's last chain            out                               reg_clk chain
``rst_n``                       in     async    -        1,111    the two synchronisers (Exceptions)
==============================  =====  =======  =======  =======  ====================================

- One clock domain a chain: the top's last chain (the highest ``scan_in`` and
  ``scan_out`` bit) shifts on ``reg_clk``, so its ports count from
  ``reg_clk``. Every other scan port counts from ``clk``.
- The scan ports' 500 ps in functional mode is the project's: the other
  south-edge ports have 500 ps. The SI pins of the kit's scan flops keep their
  setup and hold checks with ``scan_en`` at 0, so the chains are timed in
  functional mode too. ``scan_en`` itself is held at 0 by case analysis at
  sign-off, and its delay serves the flow's runs with it free (Settings for the flow).
- Scan shift: every port has 5,000 ps outside (half the period) and 0 least.
  The requirements give no shift budgets, so these are the project's.

3. Partition ports
------------------

Every partition port is registered at the partition edge (project
specification, section Ports of pob_part), so the partition needs little of
the cycle at a port and the top's wires own the rest. The partition owns
250 ps at every port: from its pin to its port register's D (setup
included), or from the port register's clock to its pin (clock-to-output
included), in each case with the register up to 30 ps off the mean. The
outside delay of every partition port is therefore
1,111 - 30 - 250 = 831 ps in functional mode, and 0 least.

In scan shift the partition owns 2,500 ps of the 10,000 ps period at every
port: 10,000 - 30 - 2,500 = 7,470 ps outside.

Why 250 ps. In the synthesis of pob_part at SS
(``build/sdc/part/synth.v``), the drain output register's clock-to-output and
the inverter to its pin take 136 ps by the synthesis estimate of the layout. With
an output buffer (about 25 ps), 20 ps of wire and the 30 ps offset from the
mean, an output path takes about 210 ps. An input path (a buffer, a short wire
and the scan flop's setup) takes about 100 ps.

The top's share of each partition port follows:

============================  =====  ===========  ==================================  =========
partition ports               dir    top's share  path outside the partition          distance
============================  =====  ===========  ==================================  =========
``gc_vld``, ``gc_data``,      in     386          top pin (445 outside) to partition  4 um
``gc_sb``                                         pin
``gc_crd``                    out    221          partition pin to top pin (610       4 um
                                                  outside)
``ann_vld``, ``ann_seq``      in     831          pob_pipe station register to        up to
                                                  partition pin                       620 um
``gnt_vld``, ``gnt_seq``      in     831          pob_hoo grant register (E0) to      up to
                                                  partition pin, no station           620 um
``drn_vld``, ``drn_data``,    out    831          partition pin to pob_merge input    up to
``drn_sb``                                        register (E4), setup included       620 um
``drn_stop``                  in     831          pob_merge register to partition     up to
                                                  pin                                 620 um
``cfg_en``, ``cfg_rsv``       in     831          pob_pipe station to partition pin   channel
``sts_beat``, ``sts_drop``,   out    831          partition pin to pob_pipe station   channel
``sts_trunc``
``rst_n``                     in     831          reset station (pob_pipe) to         channel
                                                  partition pin
``scan_en``, ``scan_in``      in     331          top pin (500 outside) to partition  south
                                                  pin                                 edge
``scan_out``                  out    331          partition pin to top pin (500       south
                                                  outside)                            edge
============================  =====  ===========  ==================================  =========

The top's share counts from the block's mean arrival to the partition pin for
inputs (the launching register's clock-to-output included), and from the
partition pin to the capturing register's setup for outputs. For ``gc_*`` and
``gc_crd`` it is what the outside budget leaves: 1,081 - 445 - 250 = 386 ps and
1,081 - 610 - 250 = 221 ps. The top crosses 4 um there.

The long wires. The drain buses, the grant and ``drn_stop`` run up to 620 um
between u_part0 or u_part7 and the centre, on M6 and M7 over the partitions.
Repeaters stand only in the 8 um channels, so a stage is at most one partition
pitch, about 154 um, and four stages reach the centre. An sta run of four
BUFx4_ASAP7_75t_R, each driving 154 um of M6 (11.9 ohm/um and 0.176 fF/um by
the platform's RC: 27 fF) lumped at its output, gives 109 ps a stage at SS.
The wire's own RC (0.38 RC, about 19 ps) brings a stage to about 128 ps and
four stages to about 510 ps, 535 ps with the 5% late derate. The top's
831 ps covers that, with a launching register's clock-to-output of about
60 ps, by about 230 ps. Larger repeaters shorten it. The eight drain buses
(272 wires each) put at most three buses, 816 repeaters of 0.10 um2, in one
channel: about 83 um2 of its 8 x 118 um, 9%.

What the top's share must also hold. The partition's frame is its own
registers' mean. When a partition's clock pin is reached later or earlier
than the 250 ps that the top's tree budgets, the partition's mean moves off
the block's by that much (at most the 100 ps of skew over the block). The top
times each partition by its views, which carry the partition's insertion, so
that offset falls in the top's own slack, for setup and for hold.

4. Hold (second review, case 4)
-------------------------------

Hold is checked and repaired at both SS and FF, with OCV and 8 ps
uncertainty, at both levels and in both modes.

- Sign-off times each ``[[mode]]`` (func and shift) at SS, TT and FF, setup and
  hold at each. The SDCs set the 8 ps hold uncertainty and the derates with no
  corner, so they hold at every corner. At SS the tree is longest, and the 5%
  OCV on its branches after the common point costs hold most there.
- Hold does not depend on the period: shift (10,000 ps) has the same hold
  checks as functional mode on the same tree. What differs is case analysis:
  with ``scan_en`` at 1 every clock gate is open, and the scan flops' SI
  checks take the data.
- The least delay of every port is 0 at both levels (The frame). A partition's
  inputs need about 20 ps of hold buffering each against that: in sta on
  ``build/sdc/part/synth.v`` with ideal clocks, ``u_btab.ann_seq_r[0]`` misses
  hold by 20.3 ps at SS from its pin.
- Flat timing reads hold inside a block 4 to 6 ps worse than the block's own
  run (signoff's closing notes, asap7). The partition's hold repair keeps that
  margin.
- The flow repairs hold at SS and at FF, in both modes, at both levels, with
  the settings under Settings for the flow.

5. Exceptions
-------------

The partition has none but the case analysis on ``scan_en``. The top has:

- ``rst_n``: asynchronous at the pin, with no input delay.
  ``set_max_delay -ignore_clock_latency 1111 -from rst_n`` and
  ``set_false_path -hold -from rst_n``. A two-flop synchroniser
  (``pob_sync``) takes it into each domain (``u_sync_rst_c`` on ``clk``,
  ``u_sync_rst_r`` on ``reg_clk``).
- ``reg_clk`` to ``clk`` and ``clk`` to ``reg_clk``:
  ``set_max_delay -ignore_clock_latency 1111`` each way and
  ``set_false_path -hold`` each way. The register port crosses only by the
  request and acknowledge levels (two-flop synchronisers) and by fields held
  stable until the request is seen (project specification, section
  Protocol). One core cycle bounds the held fields' skew against the
  request.

The bound is one core cycle in both modes. The top's sign-off files list the
crossings: ``rst_n``, ``u_regs.busy`` and ``u_regs.req_seen`` as
synchronisers; ``u_regs.f_wr``, ``u_regs.f_addr``, ``u_regs.f_wdata`` and
``u_regs.rd_hold`` as qualified.

6. Settings for the flow
------------------------

Each level has one SDC for both modes. It reads these settings from a Tcl
variable of the name, else from the environment:

=====================  ========  ================================================
setting                default   what it does
=====================  ========  ================================================
``SIGNOFF_MODE``       func      ``func`` or ``shift``; signoff sets it for each
                                 ``[[mode]]``; anything else is an error
``POB_SCAN_EN_FREE``   0         1: no case analysis on ``scan_en``, which keeps
                                 its input delay; for the flow's hold repair
``POB_VIEWS``          0         pob_part only. 1: no ``set_driving_cell``; for
                                 writing the partition's timing views
=====================  ========  ================================================

- Hold repair in shift mode needs ``scan_en`` free. OpenSTA passes no rising
  edge through an ICG whose SE is held at 1, so the registers behind the clock
  gates go untimed. In sta on ``build/sdc/part/synth.v``: shift mode with
  ``scan_en`` held leaves 1,327 endpoints unconstrained. With
  ``POB_SCAN_EN_FREE=1`` it leaves none, and the worst hold and its total equal
  functional mode's (-20.3 ps, -6,272 ps, ideal clocks).
- Sign-off holds ``scan_en`` by case analysis and times the gated registers
  itself.
- Port delays follow the clock tree. Source the SDC again after the tree is
  built, with ``::clock_tree_built`` at 1, before timing repair.
- The partition's views are written without ``set_driving_cell``, one corner
  a session: the clock port's driver would otherwise count into every arc of
  the view. ``POB_VIEWS=1`` leaves it out, and so does removing its line.
- The top is signed off at SS, TT and FF, so the partition's views are needed
  at all three corners: ``pob_part_SS.lib``, ``pob_part_TT.lib`` and
  ``pob_part_FF.lib`` beside ``pob_part.lef``.

7. Runs
-------

Each level's constraints pass signoff's early run, which judges lock, sdc,
constrained and exceptions in both modes at SS, TT and FF. The netlists are
synthesized at SS (RVT, LVT and SLVT, ``fakeram_256x128.lib`` last, two threads)
in ``build/sdc/``.

- ``signoff run signoff/pob_part.toml --early build/sdc/part/synth.v --out
  build/sdc/part_early``: lock, exceptions (2 exceptions, the case analysis),
  constrained (19 items) and sdc (20 items) pass, with SIGNOFF PARTIAL.
- ``signoff run signoff/pob_top.toml --early build/sdc/top/synth.v --out
  build/sdc/top_early``: lock, exceptions (8 exceptions), constrained
  (19 items) and sdc (21 items) pass, with SIGNOFF PARTIAL. pob_part stands as a
  black box in the netlist, and the partition's views of the flow
  (``build/pob_part/base/pob_part_{SS,TT,FF}.lib``, from its global route)
  give its pins' arcs, so paths through the partitions are judged too.
- The crossing entries of ``signoff/pob_top.toml`` pass on the same netlist
  (``--only crossings``, 9 of 9 items): ``rst_n`` 2 crossings,
  ``u_regs.req_tgl`` 1, ``u_regs.ack_tgl`` 1, ``u_regs.f_wr`` (with
  ``f_addr`` and ``f_wdata``) 2,803, ``u_regs.rd_hold`` 32, none unlisted.
- The checks fail on bad constraints. A partition budget of 800 ps outside
  (281 ps inside) fails sdc at every data port, and the fakeram cells at 5%
  fail the derate. A top without the ``rst_n`` bound fails constrained
  (``rst_n`` has no input delay, and the first stages of the reset
  synchronisers are unconstrained), credits at 550 ps fail sdc, and the clock crossing's
  exceptions without comments fail exceptions.
