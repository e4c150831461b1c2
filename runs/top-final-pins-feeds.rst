pob_top-final: the base's pins and the cluster feeds
====================================================

The final top of ``make signoff`` on ``a8b7c91`` had never been compared with
the base top. A ``[frozen]`` table for ``pob_top-final`` (ports, pins, pin
order and outline against the base's routed top, as the partition has)
failed on that layout::

  FAIL  frozen       2 of 4 items passed, 352 s
        fail pins: 379 changes: asg_cl[0] (was M5 579.36 144.636 579.384 144.72, is M5 579.456 ...
        fail pin_order: 376 changes: asg_cl[0] (was top edge after gc3_data[196], is top edge after ...

The pin placer follows the netlist, so the final revision's own run put the
assignment, drain, scan and register pins in other slots of the same
regions. The partitions' ``gcN_*`` pins, which stand over the partition pins,
were equal.

Fix 1: the base's pins (``9a90993``)
------------------------------------

The pin copy of the partition's final floorplan became a procedure of its
own (``flow/common/frozen_pins.tcl``), and the top's floorplan calls it for
the final revision with the base top's floorplan DEF, which make builds
first. The partition's final floorplan, run again with the procedure, gave
the same ``floorplan.odb`` byte for byte, as did the base top's floorplan.
The final top took 2,654 pins from the base (every signal pin).

Rebuilt with ``THREADS=8``, the top routed with no violation, and sign-off's
slack and electrical run on it (``build/so/pob_top-final-parasitics``)
failed one clock pin::

  fail slew/func/SS: 1 pins over; worst top_clk_c1_feed/A 0.3204 ns (at most 0.32)

After the ECO the whole run (``-j 9``) passed frozen (4 of 4) and slack, and
failed electrical with the same pin at 0.3255 ns; it was stopped.

Cause
-----

The clock stage hangs every cluster's feed buffer on one net from the
cluster trunk's driver beside the spine's root, with a repeater every
``spine_step`` (270 um). With the base's pins, the k-means centre of cluster
1 moved to x = 346.7 um, 270.0 um west of the root: no repeater, on a net with
18 other feeds and 410 um of M6. In the base the direct feeds stand within
182 um, and cluster 0 (320 um) has one repeater.

Attempt 2: a stronger trunk driver (not kept)
---------------------------------------------

An ECO rule gave the driver of a feed over 300 ps the BUFx24 cell. On the
first whole run's parasitics the flow's timer, which read 325.5 ps at the
feed as sign-off did, predicted 314.4 ps. After the ECO's own route the
whole run failed electrical on 6 items::

  fail slew/func/SS: 1 pins over; worst top_clk_c1_feed/A 0.3435 ns (at most 0.32)
  fail slew/func/FF: 2 pins over; worst top_clk_c1_feed/A 0.3495 ns (at most 0.32), top_clk_c3_feed/A 0.3212 ns

The driver's output slew was 66.9 ps: the branch's own RC sets the far
feed's slew, and the rerouted trunk had 12 um more M7. The rule went.

Fix 3: a repeater every 200 um of a feed's trunk (``b21441e``)
---------------------------------------------------------------

The cluster feeds take their own step, ``feed_step`` of 200 um, so cluster 1
gets a repeater halfway. The base's feeds take the same number of repeaters
at the same places at either step: its placement and clock-stage DEFs came
out byte for byte as those of ``make signoff`` on ``a8b7c91``.

Rebuilt from synthesis, the route stage ended with no violation; sign-off's
slack and electrical run on it passed both (setup +22.0 ps, hold +4.4 ps at
FF, worst slew 0.255 ns at a clock gate's SE pin).
The ECO (``ECO_CLOCK=1``) put one stage ahead of the spine's root, planned a
spread of 104.2 ps at SS and 98.3 ps at FF, and ended with no routing
violation. The whole run on ``b21441e`` (``-j 14``) passed 29 checks, drc
(366 windows), ir (0.837%, 5.86 mV), routing, frozen, electrical and slack
(setup +11.4 ps, hold +11.5 ps at FF and +29.5 ps at SS) among them, and
failed one item of clocks::

  fail port_skew/func/FF/clk: 0.0575 ns (at most 0.05555), g_rst[0].u_st.g_reg.st[1]$_DFF_P_/CLK at 0.3814, mean 0.3239; 1 of 421 port registers over

``make top-flat`` on that run's parasitics gave setup +17.5 ps, hold +28.3 ps
at SS and +8.0 ps at FF, a spread of 80.1 ps at SS and 97.7 ps at FF (bar
100 ps), and 380.3 ps from ``clk`` to the last partition pin at SS
(``signoff/pending``). The top has 55,500 placed cells, 12,853 of them hold
cells (17,895 on the first final top, 13,856 on the base).

Fix 4: the chain head off its leaf buffer (``a91668a``)
-------------------------------------------------------

The late register is the head of scan chain 32 (its SI comes from
``scan_in[32]``, so sign-off counts it among the port registers), a reset
station beside partition 0 whose cluster is tapped at the partitions' flop
window. Its leaf buffer (BUFx4, two registers) added 24.5 ps at FF. A
scripted stage after the ECO moves both registers of that leaf to the
buffer's input net and removes the buffer (``LEAF_BYPASS`` of the final
revision, ``flow/pob_top/leaf_bypass.tcl``). In the flow's timer, before the
move, the hold slack from the head to its successor in the chain was
28.5 ps at FF and to ``u_part0/rst_n`` 43.5 ps; moving both registers keeps
the first. The stage took 19 s, routed with no violation and left the
flow's setup (+0.7 ps) and hold (+11.7 ps at FF) as they were.

The whole run on ``a91668a`` (``-j 15``, 4,486 s to its last check) gave::

  SIGNOFF PASS pob_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +10.2 ps, hold +11.5 ps at FF and +29.5 ps at SS, port skew
33.8 ps and clock skew 85.3 ps at FF, IR 0.837%, and drc over all 366
windows.
