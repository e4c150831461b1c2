pob_part: one abstract with open pins
=====================================

The top routed on its own trimmed copy of the partition's abstract, while the
top's sign-off read the partition's abstract as written. That abstract
obstructed M1 to M5 over the whole outline and 0.023 um past its north and
south edges, over every pin. The two readers disagreed at the pin edges, and
the top's sign-off found 125 routing faults there (``signoff/pending``).

Cause and fix
-------------

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) closes
every layer in use, pins included. The views stage now rewrites its
obstructions (``flow/pob_part/abstract.tcl``). Each layer is obstructed
inside the outline only. At every signal pin a slot stays open on the pin's
layer, from the edge inward, 0.072 um wider than the pin on each side and
0.072 um deeper, because the router spaces a wire from a large obstruction
as from wide metal. Slots closer than that merge, which opens the east M4
pin rows (0.096 um pitch) as one slot a row. The layout's own metal inside a
slot is obstructed as drawn, except the pin's own net on its track. The
abstract that the views stage writes is the only one: the top reads it for
routing and for sign-off.

``flow/common/check_abstract.tcl`` reads the abstract alone and fails on an
obstruction past the outline, a signal pin off the edges, or an obstruction
on a pin's layer within 0.024 um of the pin's way in (the pin's shape out to
the edge, widened by the spacing on both sides and behind it). The views
stage runs it, and so does ``make part-abstract-check``.

Runs
----

The check on the first pass's abstract (``build/pob_part/base/pob_part.lef``
before this change)::

  FAIL abstract: obstruction on LVTN past the outline: 0 -0.023 141.696 114.503
  FAIL abstract: obstruction on M4 (0 -0.023 141.696 114.503) over the way in to pin ann_seq[0]
  FAIL abstract: 596 more pins with an obstruction over their way in

On the new abstract of ``build/pob_part/try1`` (``make part-views``)::

  PASS abstract: 601 signal pin shapes open from the edge, 417 obstruction rectangles inside 141.696 x 114.48 um

``make part-abstract-test`` runs the check on two hand-written cases
(``tests/cases/abstract``): ``open.lef`` passes and ``covered.lef``, whose M4
obstruction covers its east pin and whose M5 obstruction stands 0.023 um
past the south edge, fails on both.

Reach. A scratch top of 172.8 x 144.72 um held one partition of the new
abstract, R0 and then MY, with one top port wired to each of its 601 signal
pins, ports placed by the pin placer on M4 and M5, and was routed on M2 to
M7. The router's own check and a fresh check of the routed DEF against each
abstract gave:

=========================  ==================  =================
routed on                  checked against     markers
=========================  ==================  =================
new abstract, R0           new abstract        0
new abstract, MY           new abstract        0
stock abstract, R0         stock abstract      0
new abstract, R0           stock abstract      156
=========================  ==================  =================

The last line is the top's failure in small: wires routed on one abstract
and checked against another. With one abstract for both readers the faults
go away. Note that the router's own count does not judge an abstract: it
routed onto the stock abstract's covered pins with no marker, and also onto
an abstract with an M5 obstruction added 0.5 um past the north edge, over
the way in to every north pin. So the routing runs were not kept as a check,
and ``check_abstract.tcl`` judges the geometry instead.

Not checked: the top's own blockages over the partitions and its routing
against this abstract, which are the top level's runs. The partition's own
supply metal stands past its north and south edges in the layout: the M1
and M2 rails on the edge rows by 0.009 um, and the via stacks from the rails
to the M5 straps by up to 0.023 um (M3 and M5). The abstract's supply pins
end 0.009 um past the edges. The check judges signal pins and obstructions
only, and the top's drc on the merged layout judges the real metal.
