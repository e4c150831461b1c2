Notched partition abstract in the top
=====================================

The partition's views stage writes ``pob_part.lef`` with M1 to M5 obstructed
over the whole outline and 0.023 um past it, over its own pins too. Its
pins stand on M5 along the north and south edges and on M4, 0.096 um apart,
along the east and west edges. The top's router reads a copy of this
abstract, made by ``flow/pob_top/abstract.tcl``. Sign-off's routing and lvs
checks read the partition's own abstract.

Cause and fix
-------------

On the partition's own abstract a top wire could reach a pin only by a via
from M6, and the first top routes left 10,580 violations along the
partitions' north edges. The first copy (commit ``be898f8``) pulled the M5
obstruction back 0.3 um along the whole north and south edges and the M4
obstruction 0.3 um back from the east and west edges. The top then routed
with no router violation. The first whole sign-off attempt on that layout
(``build/so/pob_top_full``) found one short: a reset net of the south band
ran inside the pulled-back band over ``u_part2``'s own metal.

The copy of commit ``f287843`` cuts one notch a pin into the M5 obstruction
instead. Each notch is the pin's 0.3 um depth, widened by the layer's
spacing and one track wide, so that a top wire in it lies on the pin's own
track, where the partition has no other net within that depth. The M4
pull-back stayed, because notches on M4 left 1,107 spacing violations
against the obstruction, which the router spaces as wide metal, and 669
shorts by vias from the M4 pins into the M5 obstruction. An earlier M4
pull-back of 0.1 um had left the pins' ends 0.016 um from the obstruction
and 6,281 violations.

The whole sign-off of ``93e0119`` has no short in lvs. Its routing check,
which reads the partition's own abstract, fails on 125 faults at the pin
edges. There the top's wires reach a pin through the copy's openings, or
run beside the edge within the spacing that the own abstract asks for. The item stands
in ``signoff/pending``.

Reports
-------

``build/so/pob_top_full.log``, first copy::

    OPEN  lvs          6 of 7 items passed, 1654 s
            fail shorts: 1 shorts: net1376 to the inside of u_part2 [open: no GDS yet: the flow writes it after detailed routing]

``build/signoff/pob_top-base/report.json``, notched copy, lvs item::

    shorts  0 shorts

``build/so/pob_top_whole.log``, the same run::

    PASS  lvs          7 of 7 items passed, 1251 s
    FAIL  routing      5 of 9 items passed, 4698 s

``build/signoff/pob_top-base/routing/violations.txt``, one line of each
kind (99 M4 spacing, 8 M4 shorts, 2 M4 end of line, 16 M5 shorts)::

    Metal Spacing/M4: _08851_ and inst:u_part4 at 621.207 40.812 um
    Short/M4: _08878_ and inst:u_part4 at 621.240 48.156 um
    Lef58SpacingEndOfLine/M4: _09672_ and inst:u_part1 at 169.773 26.940 um
    Short/M5: inst:u_part0 and net16213 at 112.620 25.909 um

Before and after
----------------

================================================  ===============  =============  ===============  =======
abstract that the top's router reads              router faults    lvs shorts     routing faults   commit
                                                                   (sign-off)     (sign-off)
================================================  ===============  =============  ===============  =======
the partition's own                               10,580                                           be898f8
M4 pulled back 0.1 um east and west               6,281                                            be898f8
M5 pulled back 0.3 um north and south, M4         0                1              not reached      be898f8
pulled back 0.3 um east and west
notches on M5 and M4                              1,776                                            f287843
M5 notched, M4 pulled back 0.3 um, 23.76 um band  0                               133              93e0119
M5 notched, M4 pulled back 0.3 um, 25.92 um band  0                0              125              93e0119
================================================  ===============  =============  ===============  =======

The 1,776 router faults are the 1,107 spacing violations and 669 shorts of
that trial. Empty cells were not run or not recorded. The commit is the one
that records the run.

Failed or unchecked
-------------------

- Sign-off's routing check fails (125 faults). The fix is one abstract
  that both the top's router and sign-off read, with every pin reachable
  from outside, and the top's own blockages over the partitions. It is not
  built yet.
- lvs traces the top's wiring to the partitions' pins and does not look
  inside ``pob_part`` (sign-off's note). The notched copy was judged only at
  the partition's pins.
- The 133-fault run and the trials are known from ``doc/flow.rst`` and
  ``flow/pob_top/abstract.tcl``. Their reports were not kept.
