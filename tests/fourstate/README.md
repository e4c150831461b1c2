# Four-state check

Each level runs once in the simulator's four-state mode, with every register
and memory starting at X. The benches `tb/pob_part_fourstate_tb.sv` and
`tb/pob_top_fourstate_tb.sv` apply the shortest reset that the project
specification allows (section Clocks, reset and scan), then send one batch
through the block, read every register of the top, and fail on any control
output that is X or Z after the reset.

| level | reset | outputs checked every cycle |
|---|---|---|
| pob_part | `rst_n` low for 2 cycles; checked from the second edge after it rises | `gc_crd`, `drn_vld`, `sts_beat`, `sts_drop`, `sts_trunc`, `scan_out`, and `drn_sb` while `drn_vld` is 1 |
| pob_top | `rst_n` low for 20 ns; checked from its rise | `gcN_crd`, `asg_rdy`, `ras_vld`, `scan_out`, `reg_ack`, `reg_rdata` (on `reg_clk`), `ras_sb` while `ras_vld` is 1, and `drn_vld` and `sts_*` of all eight partitions |

The top's bench also reads every address from 0x000 to 0x02F and fails on a
read word with an unknown bit. The run fails when the simulator exits with an
error, which includes a failed RTL assertion.

    make four-state SIM="..."         # both levels
    make four-state REV=final         # both levels of the final revision
    make four-state-broken SIM="..."  # the failing-input demonstration

`SIM` is the simulator's compile-and-run command, which the tools' make
include defines. `REV` is `base` (the default) or `final`, and the final
runs on its patched copy under `build/rtl/`. Results and logs go to
`build/fourstate/`, and to `build/fourstate/final/` for the final revision.

## Failing input

`make four-state-broken` copies `rtl/` into the build folder twice and takes
one reset assignment out of a control register in each copy. Both copies must
fail, and the target fails if either passes. The registers are ones that no
other term clears in reset, unlike `asg_rdy`, `ras_vld` and `crd_q`, which
the early clear from the reset synchroniser sets to 0 without their reset
line. The record of its run on the base revision:

| copy | line removed | result |
|---|---|---|
| broken_part | `p_vld <= 1'b0;` in `pob_drain` (the read stage ahead of `drn_vld`) | FAIL: `drn_vld bit 0` unknown at cycle 5 |
| broken_top | `reg_ack <= 1'b0;` in `pob_regs` | FAIL: `reg_ack bit 0` unknown from cycle 21 on |

    PASS broken_part: the check failed as it must
      FOURSTATE unknown: drn_vld bit 0 at cycle 5 (5004)
    PASS broken_top: the check failed as it must
      FOURSTATE unknown: reg_ack bit 0 at cycle 21 (23800)

A reset of one cycle at the partition also fails, on the RTL as it is: the
partition's assertions arm on the edge after the reset ends and read the
state sampled before it, which is still unknown after a single reset edge
(`pob_credit: credits over-commit the store`). The partition's shortest reset
is therefore two cycles.
