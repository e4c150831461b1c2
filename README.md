# Thunersee-POB

Thunersee-POB is the primitive order buffer that feeds one raster engine of a
desktop GPU. Eight geometry clusters finish primitive batches out of API
order; the block stores them and delivers them in order, one 256-bit beat a
cycle. It is implemented in ASAP7 at 900 MHz: eight partitions (`pob_part`,
four `fakeram_256x128` SRAMs each) in one row of a 9:1 strip under a top
(`pob_top`).

This README says what is closed and what is open. Every figure names the run
that made it. pob_part's figures come from commit `7e61376` (its whole
sign-off, rebuilt by `make part-signoff` on a clean clone of `be898f8`);
pob_top's layout figures come from commit `be898f8`; bench, coverage and
mutant figures from commit `d56b7c7`, whose benches are unchanged since.

## Documents

| document | what it holds |
|---|---|
| `doc/specification.rst` | the project's specification: ports, credits, reserve and truncation, ordering, store, register map, errors, figures |
| `doc/design_review.rst` | the review table: each design-review finding and second-review case, the test or run that answers it, its state |
| `doc/budgets.rst` | port budgets of both levels, the partition's derivation, hold at SS and FF |
| `doc/flow.rst` | the implementation flow, stage by stage |
| `doc/outline.rst` | the proposed frozen outline with its arithmetic |
| `doc/scan.rst` | the chain-flush test and the chain tables |
| `tests/cases/README.md` | the case-file format and the data function |

## Tools

The project needs these tools on the machine, where they lie:

- `signoff`: the project's sign-off. Only `SIGNOFF PASS` is signed off.
- `gatesyn` (synthesis), `laypnr` (place and route), `openroad` (pictures),
  `poppy` and Verilator (simulation), `eqcheck` (equivalence).
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- `python3` with its standard library, GNU make, Tcl.

## Tests

The test command, which CI runs (`.ci/run`):

    bash tests/run_all.sh

It runs the model's tests, the sign-off function checks of both levels, the
partition's flow and the early constraint checks of both levels,
and ends with `N passed, M failed`. A failing step passes the run only if
`tests/misses.txt` lists it with its reason.

| step | what it runs |
|---|---|
| `model` | `python3 model/run_tests.py`: the transaction model's tests |
| `part_verif` | `signoff run signoff/pob_part.toml --only design,bench,coverage,mutants` |
| `top_verif` | `signoff run signoff/pob_top.toml --only design,bench,coverage,mutants` |
| `part_flow` | `make part`: the partition from RTL to routed layout, views and the DR-8 check |
| `part_early` | `signoff run signoff/pob_part.toml --early build/pob_part/base/synth.v` |
| `top_synth` | `make top-synth` |
| `top_early` | `signoff run signoff/pob_top.toml --early build/pob_top/base/synth.v`, with the partition views |
| `part_scan` | `bash tests/scan/run_flush.sh part`: the partition's chains flushed |

Simulation by hand: `poppy sim -f FILES.f --top pob_part_tb +test=workload`,
with the design's files from `designs/pob_part.json`, then
`tb/models/fakeram_256x128.sv`, `tb/models/ICGx1_ASAP7_75t_R.sv` and the bench.

## Building the layout

    make part            # pob_part: synthesis to routed layout, views, pictures
    make part-signoff    # then sign-off parasitics, the ECO, views, the whole sign-off
    make top-route       # pob_top with the partition views, to routed layout
    make top-flat        # flat timing across the hierarchy
    make scan-flush      # chain flush of both levels' stitched netlists

Results go to `build/`. `doc/flow.rst` lists every stage.

## State

### Closed

| item | evidence |
|---|---|
| Project specification, review table, port budgets | `doc/specification.rst`, `doc/design_review.rst`, `doc/budgets.rst` |
| Transaction model | `python3 model/run_tests.py`: 19 passed, 0 failed; each test fails on a deliberately broken model (`--mutants`) |
| RTL of both levels, base revision, full size | `rtl/`; NB = 48, S = 4, NT = 8, NC = 40 (`rtl/pob_pkg.sv`) |
| Benches | `signoff --only design,bench`: pob_part 12 runs, pob_top 9 runs, all BENCH PASS |
| Coverage | 100% of lines and branches at both levels (`signoff --only coverage`) |
| Mutants | pob_part 29/30 and 20/20 in control logic; pob_top 27/30 and 19/20 (`signoff --only mutants`) |
| Constraints | `signoff --early` passes lock, sdc, constrained and exceptions at both levels, func and shift |
| pob_part-base sign-off | `signoff run signoff/pob_part.toml`: **SIGNOFF PASS**, 29 checks (`doc/reports/pob_part/signoff.txt`) |
| Scan chains of pob_part | `make scan-flush`: 4 chains of 1,357 flops shift intact (`doc/scan.rst`) |

### Figures

| figure | value | run |
|---|---|---|
| pob_part cells at synthesis | 15,825 (5,428 flops, 410 clock gates) | `make part-synth`, NB = 48 |
| pob_part cells placed | 21,158 | pob_part sign-off |
| pob_part outline | 141.696 x 114.48 um, aspect 1.238 | `make part-floorplan` |
| pob_part utilization | 53.4% base, 54.9% with the final revision's estimate (logic x 1.08) | `make part-floorplan` |
| pob_part placed WNS, func, SS | +83.7 ps (scan flops, clock gates, OCV and uncertainty in; ideal clocks) | `make part-place` |
| pob_top placed WNS, func, SS | +93.4 ps, with the partition views | `make top-place` |
| pob_part setup slack, SS | +3.2 ps | pob_part sign-off |
| pob_part hold slack, FF / SS | +7.3 ps / +27.7 ps | pob_part sign-off |
| pob_part clock skew | 32 ps | pob_part sign-off |
| pob_part clock insertion, SS | 313 ps mean (316 to 335 ps at the registers) | pob_part sign-off; `make part-cts` |
| pob_part SLVT share | 1.8% of cells | `make part-eco` |
| pob_part power, TT | 28.0 mW (20.4 mW of it the SRAMs at 2.5 mW each) | pob_part sign-off |
| pob_part static IR drop | 0.39% (project goal 1.5%, DR-10) | pob_part sign-off |
| DR-8 SRAM channels | 0 overflowed edges in either 10 um channel | `make part-dr8` |
| stream_gbps | 230.42 Gb/s (target 230) | `pob_top_tb +test=workload` |
| handoff_cycles | 5 (target at most 8) | `pob_top_tb +test=workload` |
| stream_total_gbps | 182.18 Gb/s, for information (DR-11) | `pob_top_tb +test=workload` |
| pob_top own cells at synthesis | 17,191 (8,518 flops) | `make top-synth` |

### Open

| item | state |
|---|---|
| pob_top sign-off | The top is placed, clocked and routed with 0 router violations (`make top-route`); hierarchical setup +5.6 ps at SS. It is **not signed off**. The last whole run (`build/so/pob_top_full`) was stopped during drc, so it gave no verdict; of what it reached, lock, size, design, bench, coverage, mutants, structure, equiv, rtl, crossings, power, ir, parasitics, corners, placement, grid and macros passed. Its failures stand in `signoff/pending` with their reasons: hold at FF (-11.6 ps on 15 drain-bus endpoints), slew on 8 hold-cell pins, 2,220 ports without a buffer (the gcN wires are kept cell-free so that the 4.3 um north gap routes), and one LVS short (net1376 into u_part2 under the trimmed abstract). Gate-level runs pass on both netlists (`--only gatesim`, after the assertion fix). drc, routing, clocks, sdc, constrained, exceptions, levels and goals have no verdict on this layout. The ECO stage (`make top-eco`) is written and not yet run. |
| Flat timing across the hierarchy | `make top-flat` (`doc/reports/pob_top/flat_func.txt`): setup -66.8 ps and hold -57.5 ps at SS, hold -55.7 ps at FF, on port paths (gcN_crd, asg, scan). The flat mean arrival counts the partitions' flops, 40 to 90 ps ahead of the top's registers, to which the port budgets were balanced. |
| Clock budgets across the hierarchy | Flat skew 186 ps at SS and 139 ps at FF against 100 ps; insertion 460 ps to partition clock pins against 250 ps; up to 920 ps to a register against 450 ps (`make top-flat`). The architecture's budgets do not fit a 490 um spine plus the partition's 313 ps tree at SS with RVT buffers. |
| Scan chains of pob_top | `make scan-flush`: all 40 chains shift intact, but chain 39 (reg_clk) ends on the first stage of the reg_clk reset synchroniser after the clock stage's restitch (`doc/scan.rst`). |
| IR drop sum (DR-10) | partition 0.39%; the top's figure comes with its whole run; the sum is not yet computed by a check of the project's own. |
| Power and IR from the workload at the top | in the whole top run; not yet on record. |
| Partition clock insertion | 313 ps at SS against the architecture's 200 ps inside a partition. The tree builder makes 8 to 9 RVT levels; LVT buffers gave 260 ps, SLVT 240 ps. Not a sign-off bar; it costs port paths about 10 ps a 100 ps through the derates. |
| Partition size | NB = 48, the largest accepted, gives 15,825 cells at synthesis, 5,175 short of the 21,000 estimate. |
| Mutant survivor pob_top 20 | `u_part6` `at_gt[27]` compared against 11: reachable (cluster 6 idle with its table pointer at 26, then three batches with the first finishing early), not yet answered by a test. |
| Final revision (cut-through) | not built; room is marked in `pob_wstage` and `pob_drain`. |
| RTL freeze | not declared. The proposed frozen outline, with its arithmetic, is in `doc/outline.rst`. |
