Centre channel of pob_top, 9.936 um
===================================

The partitions stand in one row with 8.208 um channels between them. The
channel between ``u_part3`` and ``u_part4`` is the one that both halves'
drain buses come down to reach the merge (2 x 272 wires). Above the row the
top's grid has M6 and M7 straps, and M7 holds the supply pins.

Cause and fix
-------------

The first whole sign-off attempt of the top (``build/so/pob_top_full``,
layout of commit ``be898f8``) read 1.18% of static drop on VDD with M7 straps
every 10.8 um. Nearly all of it lay along the one M6 strap of each partition
that carries the partition's current, 2.1 mA through each M6 to M7 via, and
the top's share of the drop is 1.0% (design review, DR-10). M7 went to a
5.4 um pitch like M6, which doubles the vias and halves the M6 run between
them.

With the denser M7 the 8.208 um centre channel overflowed the full capacity
on 2 global-route edges. The centre channel was widened to 9.936 um, within the
10 um that the block implementation specification allows a channel
(Targets), and the die to 1,218.672 um (commit ``f287843``). The
next route of the top had no router violation (commit ``7eba424``).

Reports
-------

``build/so/pob_top_full/ir/VDD.log``, M7 every 10.8 um::

    Worstcase IR drop: 8.24e-03 V
    Percentage drop  : 1.18 %
    Maximum current    : 2.10e-03 A

The overflowed run is recorded in ``flow/pob_top/setup.tcl`` (commit
``f287843``) and its log is not kept::

    # drain buses down to the merge (2 x 272 wires): with M7 straps every 5.4 um
    # (floorplan.tcl), at 8.208 um its global route overflowed the full capacity
    # on 2 edges (route stage). 9.936 um, within the 10 um of the requirements.

``build/pob_top/base/reports/floorplan_summary.txt``, the layout signed off
at commit ``93e0119``::

    channel_um 8.208
    centre_channel_um 9.936

``build/signoff/pob_top-base/report.json``, ir items of that layout::

    drop/VDD  1.1197 % (at most 2.5), 7.84 mV at u_part0 (131.155, 91.329)
    drop/VSS  1.2371 % (at most 2.5), 8.66 mV at u_part0 (131.255, 91.351)

Before and after
----------------

==========  ==============  ============  ============================  ======================  =======
M7 pitch    centre channel  die width     route                         static drop             commit
==========  ==============  ============  ============================  ======================  =======
10.8 um     8.208 um        1,216.944 um  0 router violations           VDD 1.18%, VSS 1.01%    be898f8
5.4 um      8.208 um        1,216.944 um  2 edges over full capacity                            f287843
5.4 um      9.936 um        1,218.672 um  0 router violations           0.97%                   7eba424
==========  ==============  ============  ============================  ======================  =======

The 0.97% comes from the top's pending row (commit ``93e0119``), which names
no rail and no run. An empty cell was not recorded. On the 25.92 um south band (``top-south-band.rst``) the
same grid reads 1.12% on VDD and 1.237% on VSS.

Failed or unchecked
-------------------

- The top still misses its 1.0% share: sign-off's goal fails on 1.237%,
  which is the VSS drop. The pending row and the README call it the drop on
  VDD. The row stands in ``signoff/pending``.
- The 2-edge run and the 0.97% run are not in the build folder, and their
  logs cannot be quoted.
- The ir check is static with ideal supplies at the M7 pins, and the
  partitions' current comes from their own runs' power.
