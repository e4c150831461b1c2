# Thunersee-POB

Thunersee-POB is the primitive order buffer that feeds one raster engine of a
desktop GPU. Eight geometry clusters finish primitive batches out of API
order; the block stores them and delivers them in order, one 256-bit beat a
cycle. It is implemented in ASAP7 at 900 MHz: eight partitions (`pob_part`,
four `fakeram_256x128` SRAMs each) in one row of a 9:1 strip under a top
(`pob_top`).

This README says what is closed and what is open. Every figure names the run
that made it. The layouts and sign-off runs behind the figures were built
from the files of the commit that last changed this README: `make part-signoff` for pob_part, and for pob_top
the sequence under "Building the layout". Bench, coverage and mutant figures
come from the same commit.

## Documents

| document | what it holds |
|---|---|
| `doc/specification.rst` | the project specification: levels and names, ports, credits, reserve and truncation, ordering, store, register map, errors, figures, the units, latency, floorplan, clocking, scan chains, budgets, power |
| `doc/design_review.rst` | the review table: each design-review finding and second-review case, the test or run that answers it, its state |
| `doc/budgets.rst` | port budgets of both levels, the partition's derivation, hold at SS and FF |
| `doc/flow.rst` | the implementation flow, stage by stage |
| `doc/outline.rst` | the proposed frozen outline with its arithmetic |
| `doc/scan.rst` | the chain-flush test and the chain tables |
| `tests/cases/README.md` | the case-file format and the data function |

## Tools

The flow reaches synthesis, the router, the simulator and the equivalence
checker through the commands of `tools/tools.mk`. `tools/README.rst` gives
each tool's version and the tool that runs each step. These tools, the
sign-off command `signoff` and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7` come with the machine, as do openroad (pictures),
Verilator and Yosys (chain flush). Only `SIGNOFF PASS` is signed off. CI
installs the rest from Debian's packages: GNU make, Tcl with tcllib, and
Python 3 with its standard library.

## Tests

The test command, which CI runs on a clean clone (`.ci/run`):

    bash tests/run_all.sh

It runs the steps below on 4 threads (`THREADS`) and ends with
`N passed, M failed`. The two sign-off runs of the testbenches take three of
them, and the other steps run beside them on the fourth. A failing step
passes the run only if `tests/misses.txt` lists it with its reason. CI builds
the partition through placement only. The routed partition, the top's layout
and the whole sign-off of both levels are left to `make signoff`. On a clean
clone (`CI=true HOME= bash .ci/run`, commit `64a6ef5`) the run took 29
minutes, on a machine shared with other jobs, against an aim of 20. The
top's testbench sign-off run took 24 of them, 19 in the mutants check, where
sign-off proves each mutant on its own and the benches ran for 3 minutes.
The lock check compares the limits files with the locked copy that sign-off
finds beside the checkout. That clone, under `/tmp`, had none, so sign-off
reported lock as N/A and the limits files went unchecked there.

| step | what it runs |
|---|---|
| `model` | `python3 model/run_tests.py`, the transaction model's tests |
| `part_verif` | `signoff run signoff/pob_part.toml --only lock,design,bench,coverage,mutants` |
| `top_verif` | `signoff run signoff/pob_top.toml --only lock,design,bench,coverage,mutants` |
| `part_place` | `make part-place`: synthesis, floorplan, placement and scan stitching of the partition |
| `part_checks` | `make part-place-checks`: in both modes, no constraint that matches nothing (any warning of `read_sdc` fails), no unconstrained endpoint, a legal placement, the four macros placed and fixed, and every supply pin on a whole grid |
| `part_targets` | `make part-targets`: the placed partition and the flow's settings against the project specification (sections Floorplan, Scan chains and Budgets): outline, utilization, SRAM pairs and orientation, halo, pin edges and layers, cluster pin spacing, chains, routing layers of both levels and the top's channels |
| `part_eq` | `make part-eq`: the scan-stitched placed netlist proved equal to the RTL, with `scan_en` held at 0 and the scan outputs left out |
| `part_bad` | `make part-bad-inputs`: the three checks above on the failing cases of `tests/cases/place_checks` and `tests/cases/floorplan_targets`, and on a netlist with one gate changed, where each must fail |
| `part_early` | `signoff run signoff/pob_part.toml --early build/pob_part/base/place.def` |
| `top_synth` | `make top-synth` |
| `part_views` | `make part-placed-views`: Liberty views of the placed partition at SS, TT and FF, with ideal clocks |
| `top_early` | `signoff run signoff/pob_top.toml --early build/pob_top/base/synth.v -D part_views=build/pob_part/base/placed_views` |
| `block_figures` | `bash tests/block_figures_test.sh`: the block-figures check on its failing cases |

A simulation by hand runs the simulator command of `tools/tools.mk` (`SIM`)
with `-f FILES.f --top pob_part_tb +test=workload`, where `FILES.f` lists the
design's files from `designs/pob_part-base.json`, then
`tb/models/fakeram_256x128.sv`, `tb/models/ICGx1_ASAP7_75t_R.sv` and the
bench.

## Building the layout

    make part            # pob_part: synthesis to routed layout, views, pictures
    make part-signoff    # then sign-off parasitics, the ECO, views, the whole sign-off
    make top-route       # pob_top with the partition views, to routed layout
    signoff run signoff/pob_top.toml --only slack,electrical --out build/so/pob_top_timing
    make top-eco TOP_SO=build/so/pob_top_timing   # ECO on sign-off's parasitics
    signoff run signoff/pob_top.toml             # the whole top sign-off
    make top-flat TOP_SO=build/signoff/pob_top-base PART_SO=build/signoff/pob_part-base
    make block-figures   # Vt, clock gating, utilization, IR sum (DR-10)
    make scan-flush      # chain flush of both levels' stitched netlists
    make part-excerpts top-excerpts   # report excerpts under doc/reports/

Results go to `build/`. `doc/flow.rst` lists every stage.

## State

### Closed

| item | evidence |
|---|---|
| Project specification, review table, port budgets | `doc/specification.rst`, `doc/design_review.rst`, `doc/budgets.rst` |
| Transaction model | `python3 model/run_tests.py`: 19 passed, 0 failed; each test fails on a deliberately broken model (`--mutants`) |
| RTL of both levels, base revision, full size | `rtl/`; NB = 48, S = 4, NT = 8, NC = 40 (`rtl/pob_pkg.sv`) |
| **RTL freeze, base revision** | declared: `rtl/` as of commit `7e61376` (tree `a516d248`), unchanged since. The sign-off runs of both levels called for no RTL change. The final revision (cut-through) starts from it. |
| Frozen outline, pins and SRAM placement | `doc/outline.rst`: partition 141.696 x 114.48 um at 55% with the final revision's logic; top 1,218.672 x 144.72 um; the partition's cluster pins spread along its north edge; SRAMs in two pairs by bit half along the south edge. Kept for the final revision. |
| Benches | `signoff --only design,bench`: pob_part 12 runs, pob_top 10 runs, all BENCH PASS |
| Coverage | 100% of lines and branches at both levels (`signoff --only coverage`) |
| Mutants | pob_part 29/30 and 20/20 in control logic; pob_top 28/30 and 19/20 (`signoff --only mutants`). The survivors left (top 3, 22, 100; part 16) have proofs in words that no input tells them from the design (`doc/design_review.rst`, section 3); they are not machine proofs. |
| Constraints | `signoff --early` passes lock, sdc, constrained and exceptions at both levels, func and shift |
| pob_part-base sign-off | `signoff run signoff/pob_part.toml`: **SIGNOFF PASS**, 29 checks, func and shift (`doc/reports/pob_part/signoff.txt`) |
| Scan chains of both levels | `make scan-flush`: 4 partition chains of 1,357 flops and the top's 40 chains shift intact; no chain ends on a synchroniser's first stage (`doc/scan.rst`) |
| DR-8 SRAM channels | `make part-dr8`: 0 overflowed edges in either 10 um channel |

### Figures

| figure | value | run |
|---|---|---|
| pob_part cells at synthesis | 15,825 (5,428 flops, 410 clock gates) | `make part-synth`, NB = 48 |
| pob_part cells placed | 19,327 | pob_part sign-off |
| pob_part outline | 141.696 x 114.48 um, aspect 1.238 | `make part-floorplan` |
| pob_part utilization | 53.4% base and 54.9% with the final revision's estimate (logic x 1.08), planned; 56.2% routed, with taps | `make part-floorplan`; pob_part sign-off |
| pob_part setup slack, SS | +59.0 ps | pob_part sign-off |
| pob_part hold slack, FF / SS | +6.3 ps / +23.5 ps | pob_part sign-off |
| pob_part clock skew | 19.9 ps | pob_part sign-off |
| pob_part clock insertion | 178.7 to 198.6 ps at SS (mean 187.2), 116.5 to 133.5 ps at FF (mean 123.9); SRAM clock pins 180.0 to 186.4 ps at SS | `make part-classes SO=build/signoff/pob_part-base` |
| pob_part power, TT | 28.4 mW, 20.3 mW of it the four SRAMs | pob_part sign-off, workload activity |
| pob_part static IR drop | 0.32% (project goal 1.5%, DR-10) | pob_part sign-off |
| pob_top own cells | 17,191 at synthesis (8,518 flops, 180 clock gates); 45,480 placed after the ECO, taps aside: logic 17,244, hold cells 13,511, repeaters 10,871, port buffers 2,647, clock tree 1,207 (and 10,576 taps) | `make top-synth`; `make top-cells` (`doc/reports/pob_top/cells.txt`) |
| pob_top die | 1,218.672 x 144.72 um, aspect 8.42 | `make top-floorplan` |
| pob_top setup slack, SS | -7.7 ps on one end (asg_vld to u_asg.asg_rdy; pending) | pob_top sign-off |
| pob_top hold slack, FF / SS | met at both corners in both modes | pob_top sign-off |
| pob_top clock skew / port skew | 69 ps / 28 ps | pob_top sign-off |
| pob_top clock | partition pins 369.4 ps at SS, 231.4 ps at FF flat (budget 250 ps at SS, project specification, section Clocking: missed); top registers and partitions' flops 520.9 to 627.9 ps at SS, 282.2 to 376.2 ps at FF | `make top-flat` |
| pob_top power, TT | 230.9 mW with the eight partitions at their own run's power | pob_top sign-off, workload activity |
| pob_top static IR drop | 0.81% on VDD before the ECO with M6 every 2.7 um over the partitions (1.24% before; DR-10 share 1.0%); VSS and the whole run's figure not yet read (`build/so/pob_top_timing`, ir) | pob_top sign-off |
| IR drop sum (DR-10) | 0.32% + 0.81% on VDD = 1.13% (requirement 2.5% per rail); `make block-figures` not rerun on the final run | pob_top and pob_part sign-off |
| SLVT share | 0.74% partition, 5.4% top, 1.63% over the block (211,035 cells; limit 28%) | `make block-figures` |
| Flops behind a clock gate | 96.6% over the block (50,160 of 51,942) | `make block-figures` |
| Flat timing, func | setup -3.1 ps at SS (gc6_crd[1]), hold +27.6 ps at SS and +6.2 ps at FF; shift met (before: -58.8, -39.9, -15.9 ps) | `make top-flat` (`doc/reports/pob_top/flat_func.txt`) |
| Flat clock spread | 107.0 ps at SS, 94.1 ps at FF over all 51,859 registers (requirement 100 ps; before 160.7 and 120.0 ps) | `make top-flat` |
| stream_gbps | 230.42 Gb/s (target 230) | `pob_top_tb +test=workload` |
| handoff_cycles | 5 (target at most 8) | `pob_top_tb +test=workload` |
| stream_total_gbps | 182.18 Gb/s, for information (DR-11) | `pob_top_tb +test=workload` |

### Open

| item | state |
|---|---|
| pob_top sign-off | `signoff run signoff/pob_top.toml -j 6 --record` on the planned-tree partition, func and shift: **not signed off**: electrical (one hold cell over its slew and load limits) and slack (-7.7 ps on one end) fail, both in `signoff/pending`; lock, size, structure, design, equiv, rtl, bench, coverage, crossings, gatesim, placement, lvs, parasitics, corners, grid and power pass; routing, ir, drc, clocks and goals were still running at this commit (`build/signoff/pob_top-base`) |
| Flat timing and skew across the hierarchy (DR-7) | misses by little: spread 107.0 ps at SS (94.1 ps at FF), setup -3.1 ps at SS on the gcN_crd outputs, 369.4 ps to a partition pin at SS against 250 ps; the clock plan and its corner scaling are in `doc/outline.rst`, section Top clock; each miss stands in `signoff/pending` |
| Partition size | NB = 48, the largest accepted, gives 15,825 cells at synthesis, 5,175 short of the 21,000 estimate. |
| Mutant survivors | top 3, 22 and 100 and part 16 stand as survivors in sign-off; each has a proof in words only (`doc/design_review.rst`, section 3). |
| Final revision (cut-through) | not built; room is marked in `pob_wstage` and `pob_drain`. |
| Partition outline in the flow | the outline is computed from the netlist; `flow/pob_part/setup.tcl` takes it as fixed once the final revision starts. |
