NB sizing of pob_part
=====================

NB is the number of open batches a cluster may hold, set in
``rtl/pob_pkg.sv``. It moves the partition's size more than any other
parameter, and the block implementation specification (Function) plans 32,
accepts 16 to 48 and estimates 21,000 cells a partition.

Cause and fix
-------------

The first synthesis at the planned NB = 32 gave 13,842 cells and 4,815
flops, well short of the estimate. ``make part-sizing`` then synthesized the
partition on copies of the package for each NB from 16 to 48 in steps of 4,
with ``rtl/pob_pkg.sv`` left as it was, and named the NB whose cell count
lay nearest 21,000. That was NB = 48, the largest accepted, and commit
``1581dda`` set it in the package, together with NT = 8 for the top's own
scan chains (7 on clk, 1 on reg_clk).

At NB = 48 the partition has 15,825 cells, still 5,175 short of the
estimate. The README keeps this as an open item (Partition size), since no
accepted NB reaches the estimate. The make target was removed after this
pass. Its script, ``flow/common/sizing.tcl``, stands in the history from
commit ``1581dda``.

Reports
-------

Commit ``1581dda``, message::

    First figures at NB=32: partition 13,842 cells and 4,815
    flops, top 17,354 cells and 8,518 flops; placed setup +34.9 ps (partition)
    and +49.8 ps (top) at SS. NB=48 is the nearest to 21,000 cells (15,825), and
    the top's own chains need NT=8 (7 on clk, 1 on reg_clk).

``build/pob_part/base/synth_counts.txt``, NB = 48::

    cells 15825
    flops 5428
    clock_gates 410
    std_area_um2 2652.8
    chains_1500 4

``build/so/pob_part_full.log``, sign-off's size check on the NB = 48
layout::

    PASS  size         2 of 2 items passed, 44 s
            note: the design has 15821 of the 42000 cells planned

Before and after
----------------

======================  ==============  =================
figure                  NB = 32         NB = 48
======================  ==============  =================
cells at synthesis      13,842          15,825
flops                   4,815           5,428
clock gates             not recorded    410
scan chains (S)         4               4
placed setup at SS      +34.9 ps        +83.7 ps
======================  ==============  =================

S is ``ceil(1.1 x flops / 1500)``, the package's value at both sizes. The
NB = 48 placed setup is the README's figure of commit ``085bda4``
(``make part-place``). The NB = 32 run used the provisional constraints of
the build folder, from before the committed ones of commit ``98f4dd6``, so
the two placed figures do not compare.

Failed or unchecked
-------------------

- The sweep's table (``build/pob_part/base/sizing/summary.txt``) was not
  kept, and no commit holds it. The cell counts for NB = 16 to 28 and 36 to
  44 cannot be recovered.
- The sweep counted cells at synthesis only. It did not place or time the
  sizes it compared.
- The estimate of 21,000 cells is not met at any accepted NB. Sign-off's
  size check passes, since its ceiling is 42,000 cells, twice the estimate.
