pob_part: the flow's timer against sign-off, by class
=====================================================

A closure decision needs the flow's timer to read a path as sign-off does.
``make part-classes SO=FOLDER`` reads the final database with sign-off's own
parasitics (``parasitics/SS.spef`` and ``FF.spef`` of that run) and the
functional constraints as sign-off reads them (``scan_en`` held at 0, both
corners in one session with ``pob_port_refs``). For each class it gives the
worst setup path at SS and hold path at FF, and the flow's and sign-off's
worst slack at that path's endpoint (sign-off's from its ``sta.tsv``).

First attempt
-------------

On ``build/pob_part/base`` with ``build/signoff/pob_part-base`` the report
differed from sign-off by up to 124 ps, and the timer warned of 1,000 SPEF
nets whose pins it could not find (``net _03968_ has no pin hold4720:A``).
The database in the build folder was not the layout that that sign-off had
read: its ``final.def`` differed from sign-off's copy from line 1,111 on,
and ``hold4720`` stood only in sign-off's. The report now stops when any
driver lacks parasitics. On the try layout with that older run's parasitics
it stopped with ``316 drivers without and 4058 with partial parasitics``.

Matched layout
--------------

``make part-classes PB=build/pob_part/try1 SO=build/so/try1_timing`` (the
routed layout of commit 1758399 before the ECO, slack in ps)::

  class          check      flow   signoff    diff  startpoint -> endpoint
  pointer_chase  setup     180.2     181.1    -0.9  u_drain.b_seq[11]$_DFFE_PP_/QN -> u_b1_lo/addr_in[5]
  ingress_cam    setup     232.2     236.7    -4.5  u_btab.g_ent[31].sq_r[12]$_DFF_P_/QN -> u_ingress.sts_trunc$_DFF_P_/D
  port_in        hold       -0.4      -0.9    +0.5  gc_data[250] -> u_ingress.i0_data[250]$_DFF_P_/D
  drain_wire     setup      83.5     104.6   -21.1  u_drain.drn_data[122]$_DFF_P_/QN -> drn_data[122]
  port_out       setup      77.6      90.2   -12.6  u_alloc.g_lt[100].ob_r[1]$_DFFE_PP_/QN -> scan_out[2]
  port_out       hold       30.4      43.7   -13.3  u_drain.drn_vld$_DFF_P_/QN -> drn_vld

==========================  ================  ==============
paths                       flow less         sign-off reads
                            sign-off (ps)
==========================  ================  ==============
register to register, SRAM  -4.5 to +0.1      the same paths
input ports                 +0.2 to +0.5      the same paths
output ports, setup         -21.1 to -12.6    later required
output ports, hold          -13.3             earlier required
==========================  ================  ==============

Cause at the outputs. Both timers count an output's delay from a reference
register near the mean clock arrival. The flow's timer takes that register's
clock as a capture clock: for setup its early, derated arrival with the
reconvergence credit of the path (``scan_out[2]``: 172.0 ps plus 17.9 ps),
and for hold its late one. OpenSTA, which sign-off runs, takes the
register's late arrival for setup with no credit: the same SDC, netlist and
SPEF read in ``sta`` put the required time of ``scan_out[2]`` at 452.9 ps
(reference arrival 202.9 ps) against the flow's 440.0 ps, slack 90.5 ps
against 77.6 ps. The two timers also pick a different register near the
mean (``u_alloc.g_lt[75].cnt_r[0]`` and ``u_ingress.i0_data[115]``), since
they average the arrivals a little differently.

The gap leaves the flow pessimistic at every output, by 13 to 21 ps, and
the outputs keep 77 ps of setup and 30 ps of hold in the flow. It is
recorded and not corrected. Taking the late arrival in the flow (a smaller
max delay) would leave the reconvergence credit, up to 18 ps here, on the
optimistic side, and the ECO would then repair against a figure better than
sign-off's.

Not checked: shift mode (sign-off's shift paths have 2,500 ps of budget and
are not in the report), and the TT corner.
