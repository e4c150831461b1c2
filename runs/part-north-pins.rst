North pin spread of pob_part, 0.432 um
======================================

The partition's cluster port (``gc_vld``, ``gc_sb``, ``gc_data``, ``gc_crd``)
has 275 pins on its north edge, on M5. In the top each of them meets a
``gcN_*`` wire that runs straight down the 4.32 um north gap from the top's
port above it.

Cause and fix
-------------

The pin placer packed the 275 pins 0.096 um apart over 26 um of the edge.
The partition itself signed off like that (``part-first-signoff.rst``), but
the top could not reach them. With the partition's own abstract the
``gcN_*`` wires could reach their pins only by vias from M6, which left
10,580 routing violations along the partitions' north edges. The top could
put no port buffer between its pin and the partition's, and it kept those
wires free of cells because hold cells on them did not route. Sign-off then
counted 2,220 ports without a buffer (``top-port-buffers.rst``).

In commit ``f287843`` the floorplan spreads the pins evenly along the north
edge on free M5 tracks, 0.15 um clear of the supply straps and at least
0.432 um apart, and makes north and south pins 0.3 um deep
(``set_pin_length``), so that no other net of the partition runs on a pin's
track within 0.3 um of the edge. The band above the SRAM row went from 40%
to 20% placement density, because with the pins spread 40% left three
gcell edges over capacity at the east channel's mouth and 30% left one.

The sign-off timing run that the build folder keeps from this work
(``build/so/pob_part_timing``) missed hold by 4.3 ps at FF on an ingress
port path, before the ECO. No commit records that run, so it has no row in
``runs.csv``. After the ECO the whole partition run passed.

Reports
-------

``build/pob_part/base/reports/floorplan_summary.txt``::

    north_pins 275
    north_pin_gap_um 0.432

``build/so/pob_part_timing/report.json``, before the ECO::

    hold/func/FF  -0.004345 ns (at least 0), gc_data[233] to u_ingress.i0_data[233]$_DFF_P_/D; 18 of 11818 endpoints miss, by 0.0243 ns in all

``doc/reports/pob_part/dr8_channels.txt``, spread pins and the 20% band::

    congested_edges_total 7
    channel u_b0_lo+u_b1_lo box 16.720 0.000 26.720 84.000 congested_edges 0
    channel u_b0_hi+u_b1_hi box 62.320 0.000 72.320 84.000 congested_edges 0
    PASS: no overflow in the SRAM channels (DR-8)

Before and after
----------------

=======================================  ================  ===================
figure                                   dense (f767596)   spread (f287843)
=======================================  ================  ===================
least gap between cluster pins           0.096 um          0.432 um
placement density above the SRAM row     40%               20%
edges over capacity, whole partition     5                 7
edges over capacity, SRAM channels       0                 0
sign-off setup at SS, after the ECO      +3.2 ps           +4.6 ps
sign-off hold at FF, after the ECO       +7.3 ps           +6.0 ps
whole partition sign-off                 PASS, 29 checks   PASS, 29 checks
top router on the partition's abstract   10,580 faults     not routed on it
=======================================  ================  ===================

The partition was signed off again from committed files at commit
``93e0119`` with the spread pins: setup +21.0 ps at SS and hold +5.9 ps at FF
(``doc/reports/pob_part/timing.txt``).

Failed or unchecked
-------------------

- The top's router now works on its own notched copy of the abstract
  (``top-notched-abstract.rst``). Sign-off's routing check reads the
  partition's abstract and lists no fault at the north pins of the layout
  signed off at ``93e0119``. Its 125 faults are 16 M5 shorts at the south
  pins (y 25.909 um) and 109 on M4 at the east and west edges
  (``build/signoff/pob_top-base/routing/violations.txt``).
- The 40% and 30% band trials are known from ``doc/flow.rst`` only. Their
  reports were not kept.
