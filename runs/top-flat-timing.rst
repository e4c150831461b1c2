Flat timing over pob_top and pob_part
=====================================

``make top-flat`` links the top's and the partition's final netlists flat,
reads each level's sign-off parasitics (the partition's at each
``u_partN``), and times setup and hold at SS and FF in func and shift. It
also gives the clock arrival over every register of the block (51,859) and
the insertion to the partitions' clock pins. Each level's own sign-off
times the other level through its port budgets, which count from that
level's mean register arrival, so only this run sees the two clock trees
together.

Cause and fix
-------------

The first flat run (commit ``be898f8``) missed setup by 66.8 ps and hold by
57.5 ps, all on port paths between the levels. The partitions' flops arrived
at 733.7 to 805.2 ps at SS. The top's clock then put its mean register 40 ps
after the partitions' latest flop and hung the merge's input register banks
two buffers up the tree. The flat arrivals spread over 186.2 ps at SS.

Commit ``7eba424`` balanced the top's clock on the partitions' latest flop
with no offset and no early gates, which the port buffers allowed
(``top-port-buffers.rst``). The flat script also took its port references
per corner. On the layouts signed off at ``93e0119`` the misses shrank to
setup -58.8 ps and hold -39.9 ps at SS and -15.9 ps at FF, and the spread
to 160.7 ps at SS and 120.0 ps at FF. The partitions' flops arrive at 711.4
to 756.4 ps at SS and the top's registers up to 872.1 ps, so a port path
between a partition flop and a top register still sees up to about 116 ps
of skew. The worst setup misses are the partitions' ``gcN_crd`` and
``scan_out`` outputs, and the worst hold misses are ``ras_rdy`` and
``scan_in`` into the merge. This stands open.

Reports
-------

``build/pob_top/base/logs/flat_func.log``::

    flat timing func: MISS setup at SS, hold at SS, hold at FF, skew at ss, skew at ff, insertion to a partition pin at SS

``build/pob_top/base/reports/flat_func.txt``, worst setup paths at SS::

    Startpoint: u_part4/u_alloc.g_lt[100].ob_r[1]$_DFFE_PP_
    Endpoint: scan_out[18] (output port clocked by clk)
            -58.8   slack (VIOLATED)
    Startpoint: u_part4/u_credit.crd_q[0]$_DFF_P_
    Endpoint: gc4_crd[0] (output port clocked by clk)
            -58.4   slack (VIOLATED)

the same file, worst hold paths at SS and FF::

    Startpoint: ras_rdy (input port clocked by clk)
    Endpoint: u_merge.drn_stop[4]$_SDFF_PP0_
            -39.9   slack (VIOLATED)
    Startpoint: scan_in[34] (input port clocked by clk)
    Endpoint: u_merge.g_sk[5].q[175]$_DFF_P_
            -15.9   slack (VIOLATED)

Before and after
----------------

================================  ==================  ==================
func mode                         be898f8             93e0119
================================  ==================  ==================
setup WNS at SS                   -66.8 ps            -58.8 ps
setup TNS at SS                   -1,501.5 ps         -979.2 ps
hold WNS at SS                    -57.5 ps            -39.9 ps
hold WNS at FF                    -55.7 ps            -15.9 ps
hold TNS at FF                    -11,682.0 ps        -185.5 ps
clock spread at SS                186.2 ps            160.7 ps
clock spread at FF                139.2 ps            120.0 ps
partition flops at SS             733.7 to 805.2 ps   711.4 to 756.4 ps
insertion to a partition pin, SS  460.2 ps            453.7 ps
================================  ==================  ==================

The before column read ``build/so/pob_top_full`` and ``build/so/pob_part_full``,
the after column ``build/signoff/pob_top-base`` and
``build/signoff/pob_part-base`` (``doc/reports/pob_top/flat_func.txt`` as of
each commit). The targets are setup and hold of at least 0, a spread of at
most 100 ps and an insertion of at most 250 ps to a partition pin. Shift mode
misses hold in the same way and meets setup (+178.2 ps at SS).

Failed or unchecked
-------------------

- Every target of the run misses, in both modes.
- The two levels' parasitics are read apart, so coupling across the
  partitions' edges is not in the figures.
- TT is not timed. Paths into the SRAMs rest on their typical-only view.
