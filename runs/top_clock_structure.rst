pob_top: the top's clock as one structure
=========================================

The first full pass timed the top flat at -58.8 ps of setup and -39.9 ps of
hold at SS (-15.9 ps at FF), all on port paths, and spread the clock over
160.7 ps at SS and 120.0 ps at FF against the 100 ps of the requirements
(``make top-flat``). The partitions' flops arrived at 711 to 756 ps at SS,
the top's registers at 794 to 872 ps. The top's registers hung on one tree
of the builder over the whole strip, and a chain of nine BUFx4 ahead of its
root balanced it to the partitions' latest flop at FF. The partitions' spine
(a BUFx6f every 50 um) scaled differently from that tree, so the balance at
FF left the top about 75 ps late at SS, and the flat mean, which counts the
partitions' flops, stood early of the top's port registers.

Fix
---

The clock stage now builds the spine as a balanced tree of BUFx16f with a
tap buffer under each partition clock pin, on a double-width rule, and cuts
the top's registers into 12 clusters by place, each with the builder's tree
below it and a trunk of its own from the root, with delay stages that put
each cluster in the middle of the partitions' flop window at SS (proposed
frozen outline, section Top clock). Three trials at the clock stage decided
the form:

- Clusters hung on the spine's taps, nearest by x: the spine's taps then
  carried the clusters' wires, the partition pins moved from 312 to 394 ps
  at SS, and clusters deeper than the partition's own tree stood up to
  150 ps late (spread 244 ps at SS, views' window).
- Clusters on a trunk of their own, a BUFx16f every 140 um: top registers
  within 54 ps at SS, pins at 318 ps.
- Runs without repeaters and a tap under each pin: pins at 310 ps, slew at
  the pins 18 ps, top registers within 46 ps at SS and 49 ps at FF.

==========================================  ==============  ==============
clock stage, estimated wires, ps            first pass      this structure
==========================================  ==============  ==============
partition clock pins, SS                    461 to 464      309 to 310
top registers, SS                           794 to 827      543 to 588
top registers, FF                           430 to 475      288 to 337
top mean less middle of the partitions'
flops, SS / FF                              +75 / +43 flat  0 / -16 views
==========================================  ==============  ==============

The trunk rule was tried at three widths on the route stage. At twice the
width (0.064 um, not in the kit's M6 and M7 width table) the router wrote
every wire at 0.032 um without the rule's spacing (``DRT-9973``, 4,188 um
as taper). At 0.16 um, the table's next width, 12 Rect Only faults stayed
at jogs and vias of the spine and the feeds. At the layer's width with
twice its spacing the rule routed clean (13 um tapered at pins), and the
partition pins came 309 to 320 ps after the ``clk`` pin at SS, against 329
to 355 ps with the tapered wires (the router's extraction of the try layout).

Flat on the final layout (``make top-flat`` on ``build/signoff/pob_top-base``,
after the ECO of runs/top_eco_clock.rst): spread 107.0 ps at SS and 94.1 ps
at FF (160.7 and 120.0 ps in the first pass), setup -3.1 ps at SS, hold
+27.6 ps at SS and +6.2 ps at FF (-58.8, -39.9 and -15.9 ps).

Unchecked here: the table's figures are the clock stage's, on estimated
wires and the partition views of the first pass.
