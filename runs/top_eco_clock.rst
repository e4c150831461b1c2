pob_top: the clock set again by the ECO on sign-off's parasitics
================================================================

On the planned-tree partition the route stage met timing on its own
extraction, but the clock's balance did not hold on routed wires. The
clock stage's estimates put the partition pins 45 to 55 ps later and the
top's clusters in the merge 40 to 110 ps earlier than the routed layout
showed (try layout, flat-style clock report on extracted wires)::

  ss top registers 8435: 523.0 to 620.0 ps, mean 578.7 ps
  ss u_part0 clock pin 309.3 ps, partition flops 475.5 to 504.8 ps
  ss all registers (top and partitions' flops): 475.5 to 620.0 ps, spread 144.5 ps

Cause and fix
-------------

The estimates cannot see the detours and coupling of the cluster trees in
the merge, nor the spine's doubled spacing. The ECO's first round
therefore chooses the delay stages again on sign-off's parasitics: stages
ahead of the spine's root, which move all eight partitions, and stages
added or taken out per cluster, for the least of the larger SS or FF
spread over every register. The clock tree is held against repair from the
clock stage on (one cluster had moved by 54 ps under repair's sizing).

Flat, the first round left setup -3.5 ps at ``gc6_crd[1]`` and hold -6.9 ps
at FF at ``ras_data[112]``: the flat mean counts the partitions' flops,
which stand early of the top's registers at SS and late at FF, so the ports
meet sign-off's reference and miss the flat one. Later rounds hold the clk
ports to both (``POB_FLAT_GAP``, flow only). The second round left 25 ends
in ``u_asg`` at -15.9 ps, launched from a cluster 105 ps late of the
capturing one (``top_clk_c3``); the third gave that cluster two stages by
hand (``ECO_STAGES``).

==========================================  =========  =========  =========
figure                                      route      ECO 1      ECO 3
==========================================  =========  =========  =========
sign-off setup at SS (ps)                   +45.3      -15.7      -7.7
sign-off hold, worst corner (ps)            -13.0      +13.5      met
flat setup at SS, func (ps)                 --         -3.5       -3.1
flat hold at FF (ps)                        --         -6.9       +6.2
flat spread at SS / FF (ps)                 --         83.8/81.1  107.0/94.1
==========================================  =========  =========  =========

ECO 3 is the whole sign-off ``signoff run signoff/pob_top.toml -j 6
--record`` (``build/signoff/pob_top-base``). Route and ECO 1 are the sign-off runs ``build/so/pob_top_timing`` and
``build/so/pob_top_eco1`` (``--only slack,electrical``); flat from ``make
top-flat`` on those runs' parasitics with ``build/signoff/pob_part-base``.

Unchecked: the second and third rounds read the parasitics of the first
round's layout, not their own; only the whole sign-off times the result.
The stages route again with the touched nets, so the ECO's own figures
differ from sign-off's by the reroute.
