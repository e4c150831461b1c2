pob_top: the flow's timer against sign-off at the credit outputs
================================================================

On the routed top of the first full pass, sign-off read the ``gcN_crd``
outputs at +126 to +135 ps of setup slack at SS, and the flow's timer, on
sign-off's own parasitics, at +9 to +30 ps. The ECO therefore worked on
paths that sign-off found met, and a closure decision could not rest on the
flow's figures.

Cause
-----

The same netlist, SPEF and SDC (``build/so/pob_top_timing``, one corner, the
constraints as sign-off reads them) were timed in the flow's timer and in
OpenROAD, which sign-off runs. The data arrival at ``gc1_crd[0]`` was the
same in both, 1,241.1 ps. The required time was not::

  flow's timer   u_merge.g_sk[5].q[264]$_DFF_P_/CLK   1890.5   -610.0   1250.5   slack   9.5
  OpenROAD       u_merge.g_sk[7].q[108]$_DFF_P_/CLK   2007.5   -610.0   1367.5   slack 126.4

An output's delay counts from the clock arrival at a reference register near
the mean. The flow's timer takes that register's early, derated arrival
for the setup check (the capture clock), OpenROAD its late one. At a
reference arrival near 800 ps the 5% derates alone make up 80 ps; the rest
is the choice of register, which each timer makes from its own mean. Port
reference, parasitics, derates, driver and load were otherwise the same:
the arrival side and the hold checks agreed (``gc6_crd[0]`` hold at FF
+28.8 ps in both).

Fix
---

In the flow (``POB_CORNER_REFS``, which sign-off never sets) the outputs'
max delays are less by the reference register's late less early arrival at
the slow corner (``pob_ref_spread`` in ``flow/pob_top/constraints.tcl``,
used by ``flow/pob_top/func.sdc``). The same session then reads
``gc1_crd[0]`` at +126.8 ps, sign-off +126.4 ps.

==========================  ========  ========
gc1_crd[0], setup at SS     before    after
==========================  ========  ========
flow's timer                +9.5      +126.8
sign-off                    +126.4    +126.4
==========================  ========  ========

Not checked: the input ports' setup (the launch at the reference takes the
late arrival in both timers, by the same reasoning, but was not compared
path by path), and shift mode.
