Port buffers of pob_top
=======================

Sign-off's electrical check asks for a buffer or pad between every port
that switches and the logic behind it. The top has 2,656 ports, and most of
them are the cluster ports (``gcN_vld``, ``gcN_sb``, ``gcN_data``), whose
wires run straight down the 4.32 um north gap to the pins of partition N.

Cause and fix
-------------

Until commit ``f287843`` the top's flow had no ``buffer_ports`` step, and the
input wires from a port straight to a partition pin were kept free of cells
by ``set_dont_touch`` (``pob_top_keep_port_wires`` in
``flow/pob_top/constraints.tcl``). The partition's cluster pins then stood
0.096 um apart, and hold cells that repair had put on 686 of those wires
stood in the north gap and left 6,387 routing violations at the
partitions' north edge. The first whole sign-off attempt of the top
(``build/so/pob_top_full``) counted 2,220 ports without a buffer.

The fix came in two parts, both in commit ``f287843``. The partition spreads
its cluster pins at least 0.432 um apart (``part-north-pins.rst``), which
leaves room for a buffer under each port. The top's placement stage then
runs ``buffer_ports`` on every port, and ``scan_en``, which the functional
constraints hold at 0, gets its buffer by ``insert_buffer``. The
``set_dont_touch`` on the port wires went.

With a buffer on every gcN input the top's clock no longer needed its 40 ps
offset at FF, nor the merge's input register banks hung two buffers up the
tree. The route stage read setup +13.9 ps at SS and hold +9.4 ps at FF
without them, against +5.0 ps and +5.7 ps with a 25 ps offset and the early
banks (``doc/flow.rst``, commit ``7eba424``).

Reports
-------

``build/so/pob_top_full.log``, before::

    OPEN  electrical   6 of 13 items passed, 1272 s
            fail port_buffers: 2220 ports meet logic with no buffer or pad between: asg_cl[0], asg_cl[1], asg_vld, gc0_data[0], gc0_data[100] and 2215 more [open: no routed layout yet: timing reads the routed database]

``build/pob_top/base/logs/place.log``, the layout signed off at commit
``93e0119``::

    [INFO RSZ-0027] Inserted 2283 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 363 BUFx3_ASAP7_75t_SL output buffers.

``build/so/pob_top_timing/report.json``, electrical item on the same layout,
whose pending row for the unbuffered ports then stood::

    pending/port_buffers  nothing fails under the pending row pob_top:electrical:port_buffers: remove the row

``build/so/pob_top_whole.log`` and ``build/signoff/pob_top-base/report.json``,
the whole run on that layout after its ECO::

    PASS  electrical   13 of 13 items passed, 1918 s
    port_buffers  0 ports meet logic with no buffer or pad between

Before and after
----------------

=================================  ==================  ===================
figure                             before (be898f8)    after (93e0119)
=================================  ==================  ===================
ports without a buffer (sign-off)  2,220               0
port buffers placed                no such step        2,646
top cells after placement          27,260              30,209
electrical check                   6 of 13 passed      13 of 13 passed
=================================  ==================  ===================

The cells after placement are the flow's ``std_cells`` at the place stage.
The before column is the layout of ``pob_top_full``, the after column the one
of ``pob_top-base``.

Failed or unchecked
-------------------

- The 2,646 buffers are the place stage's count. How many of them stand
  unchanged after repair and the ECO was not counted.
- The buffers under the north pins were judged by the top's router, which
  reads the top's own copy of the partition abstract. Sign-off's routing
  check reads the partition's abstract and still fails at the pin edges
  (``top-notched-abstract.rst``).
