pob_part-eco1: the reset fix as an ECO on the final partition
=============================================================

Revision eco1 adds the reset fix (``eco/reset.patch``) to the final
revision. In the partition it clears the two credit output flops
(``u_credit.crd_q``, driving ``gc_crd``) from the ``rst_n`` input as well,
one edge ahead of the partition's reset. The change went into the final
partition's signed-off database by the ECO stage of ``flow/eco_cones.mk``
(doc/flow.rst, section Functional ECO)::

  make VARIANT=eco1 part-synth part-eco-eq
  make VARIANT=eco1 part-eco-cones part-views part-images
  signoff run signoff/pob_part.toml -D variant=eco1 -j 6 --out build/signoff/pob_part-eco1
  signoff run signoff/pob_part.toml -D variant=eco1 -j 3 --record --out build/signoff/pob_part-eco1

The eco1 netlist (17,100 cells) is proved equal to the patched RTL with
``scan_en`` at 0 (``equivalence: pob_part exit 0``). The equivalence
checker lists two changed points between the final and eco1 netlists,
``u_credit.crd_q[0]:data`` and ``u_credit.crd_q[1]:data``, and no register
is added or removed. The stage added two gates (``eco1_c1``, ``eco1_c2``,
AND3x2 with the buffered ``rst_n``), removed the two AND2 gates that drove
the flops' data pins, and routed 7 nets again (sign-off counts 9). The
first whole run passed 29 checks and failed only ``record``, which had no
row for the new name::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pob_part-eco1: run once with --record, and commit it

The second run, with ``--record``, wrote that row and gave SIGNOFF PASS
(29 checks; antenna, rebuilt, levels, faults and record not applicable).

Cause and fix
-------------

The first version of the stage copied each changed register's whole cone
from the eco1 netlist: 74 gates for the two flops. At the top the same
method put a copy of ``asg_rdy``'s 18-gate cone beside the original and
missed setup by 470 ps at SS in the flow's view, because the copy was
neither sized nor placed like the layout's own logic. The stage now gives
every cone net a signature (values under 1,024 patterns and the support)
and takes the net from the database where one carries the same signature.
Only the gates behind new functions are added: two here. A first top run
showed the limit of such signatures: sign-off's equiv failed on 17
registers (``u_regs.err_part`` and ``err_seq_gap``), because an old net
behind the register port's write decode agreed with the new one on every
pattern, the decode being rare. A net behind a rare net is now taken only
where every net behind that rare net has a counterpart in the layout too.
The rule leaves this partition's result as it was (the same DEF and GDS).

The changed registers were first found by the same random patterns. They
flagged the two ``crd_q`` flops, but at the top they found only 6 of the 56
``cfg_rsv`` registers whose write strobe the patch changes, since the
strobe sits behind a 10-bit address decode. The equivalence checker now
compares the two netlists with registers paired by name and lists every
differing point (``tools/netlist_diff.tcl``). A missed register shows as
an equivalence failure: with ``crd_q[1]`` taken out of the cone file, the
check of the ECO netlist against the eco1 RTL ends ``NOT-EQUIVALENT``, with
the first difference at ``gc_crd[1]``.

On sign-off's parasitics of the final revision the flow read -2.3 ps of
hold at FF at ``u_ingress.i0_data[255]``, and the hold repair added 294
buffers, on paths that the change does not touch. Those parasitics predate
the final's own timing ECO, so the nets that it added carry none. The
repair is now held to the new cells and the nets they touch.

The ``[frozen]`` except list first named the added gates as well. Sign-off
fails such names (``74 frozen.except names that match no change``),
because ``placement`` counts only moved and removed cells and
``clock_tree`` only its own cells and sinks, so the list names the removed
and resized cells and the added flops.

Figures
-------

Sign-off figures of the final revision are those of ``make signoff`` on
``7cf03fa`` (runs/signoff.csv), those of eco1 from the whole runs, which
gave the same figures.

======================  ================  ================
figure                  final             eco1
======================  ================  ================
setup at SS, OCV        +55.9 ps          +22.8 ps
hold at FF              +5.0 ps           +5.0 ps
static IR drop          0.349%            0.349%
power (TT, workload)    29.2 mW           29.2 mW
cell area               3,659.5 um2       3,659.6 um2
wire length             220,615 um        220,690 um
SLVT share (flow)       3.8%              3.8%
cells added / removed   (none)            2 / 2
cells resized, moved    (none)            0, 0
nets rerouted           (none)            9
======================  ================  ================

The setup slack falls to the new path from the ``rst_n`` port, whose input
delay leaves the partition 250 ps of the cycle, through its port buffer and
the new AND3 to ``crd_q``. The outline, pins and clock tree are the
final's (``[frozen]`` 7 of 7).
