# Thunersee-POB

Thunersee-POB is the primitive order buffer that feeds one raster engine of a
desktop GPU. Eight geometry clusters finish primitive batches out of API
order, and the block stores them and delivers them in order, one 256-bit beat
a cycle. It is implemented in ASAP7 at 900 MHz as eight partitions
(`pob_part`, four `fakeram_256x128` SRAMs each) in one row of a 9:1 strip
under a top (`pob_top`). The base revision drains a batch once it is
complete. The final revision adds cut-through: the head batch streams while
its cluster is still writing it.

![pob_top, base revision, routed](doc/img/pob_top_route.png)

The picture is the routed top of the base revision. The final revision's top
has not been laid out yet, so its picture is the partition's
(`doc/img/pob_part-final_route.png`).

**Not signed off.** pob_part-base and pob_part-final sign off (SIGNOFF
PASS). pob_top-base and pob_top-final do not yet, so the block is not signed
off and release 1.0 is not declared. Each miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the layouts built by the physical branch's commits
`28ebf86` (pob_part-base), `3899877` (pob_part-final) and `427e78f`
(pob_top-base), merged into this commit. The top's last two ECO rounds were
run with the ECO script by hand, not through `make top-eco`. The commit that
routes the router's own commands through `tools/` came after them, so a
`make` run rebuilds every stage from synthesis. It has not been run since.

| target (block implementation specification) | requirement | base revision | final revision | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.111 ns, slack >= 0 | part +59.0 ps; top -7.7 ps on one end (pending); flat -3.1 ps at SS | part +55.9 ps; top not built | whole sign-off of each level; `make top-flat` |
| hold at FF and SS | slack >= 0 | part +6.3 / +23.5 ps; top met; flat +6.2 / +27.6 ps | part +5.0 / +28.3 ps | same |
| skew across the hierarchy | 100 ps | 107.0 ps at SS, 94.1 ps at FF over 51,859 registers | not built | `make top-flat` |
| partition clock insertion | 200 ps (project specification, section Clocking) | 178.7 to 198.6 ps at SS | mean 215 ps, max 225.3 ps at SS | `make part-classes` on each sign-off run |
| top insertion to a partition clock pin | 250 ps at SS | 369.4 ps (missed) | not built | `make top-flat` |
| partition utilization | near 55% with the final drop | 56.2% routed with taps | 54.6% at synthesis, 57.7% routed with taps | `make part-synth`; sign-off |
| static IR drop | 2.5% per rail (shares 1.5% partition, 1.0% top, DR-10) | part 0.32%; top 0.81% on VDD before the ECO (VSS and the final run not read) | part 0.35% | sign-off ir; `make block-figures` not rerun |
| SLVT share | at most 28% of cells | part 3.5% | part 3.8% | sign-off |
| outline | frozen: part 141.696 x 114.48 um, top 1,218.672 x 144.72 um | held | part held ([frozen] 4 of 4) | sign-off size and frozen |
| output throughput | 230 Gb/s | 230.42 Gb/s | 230.42 Gb/s | `pob_top_tb +test=workload` |
| head advance to first beat | at most 8 cycles | 5 | 5 | `pob_top_tb +test=workload` |
| cells | about 183,000 and 32 SRAMs | 19,327 a partition, 56,056 top with taps | 20,993 a partition | sign-off; `make top-cells` |
| power at TT, workload | for information | part 28.4 mW; top not read from its last run | part 29.2 mW | sign-off power |

## State

| level | verdict | out folder |
|---|---|---|
| pob_part-base | **SIGNOFF PASS**, 29 checks, func and shift (`doc/reports/pob_part/signoff.txt`) | `build/signoff/pob_part-base` |
| pob_top-base | not signed off: electrical (one hold cell over its load and slew limits) and slack (-7.7 ps on one end) fail; the run was stopped before its routing, ir, drc, clocks and goals checks ended, so those are not read (`doc/reports/pob_top/signoff.txt`) | `build/signoff/pob_top-base` |
| pob_part-final | **SIGNOFF PASS**, 29 checks, func and shift, with the final revision's benches (`runs/part-final-first.rst`); the layout is the first run's, whose bench then still applied the base revision's drain rule | `build/signoff/pob_part-final` |
| pob_top-final | not laid out | |

### Closed

| item | evidence |
|---|---|
| Project specification with floorplan, clocking, units, budgets and the final revision | `doc/specification.rst` |
| Interface: every port and register of pob_top, and the cases where requests meet | `doc/interface.rst` |
| Review table: design review, second review, the cut-through change's model findings and its independent review (CR-1 to CR-9) | `doc/design_review.rst` |
| Transaction model, both revisions | `python3 model/run_tests.py`: 28 passed; every test fails on its deliberately broken model (`--mutants`, 27 of 27) |
| Protocol models (cluster link and credits, the partition's pointer pipeline), base and cut-through | `make model`: 16 runs as expected, the longest 160 s; the three faults of the cut-through review each have a counterexample run |
| RTL, base revision | frozen: code unchanged since `7e61376`; comments only since |
| RTL, final revision | `eco/cut_through.patch`, applied by `make rtl-final`; 17,165 cells at synthesis (+8.5%) |
| Benches | both levels and both revisions pass `signoff --only design,bench` (base: part 15 of 15, top 14 of 14; final: part 15 of 15, top 15 of 15), with the cut-through runs `+test=ct_*` |
| Coverage and mutants, base | 100% of lines and branches; mutants as in sign-off |
| Four-state runs | `make four-state`: no control output unknown after reset at either level; `make four-state-broken` fails on copies without a reset |
| Partition abstract | one abstract for the top and sign-off, every pin open; `make part-abstract-test` fails on a covered pin |
| Top clock and grid structure | spine with matched taps, clusters by location, M6 every 2.7 um over the partitions (`doc/outline.rst`) |
| Flow-to-sign-off correlation | within 4.5 ps on the partition's internal paths; the output-port gap explained and held (`runs/part_correlation.rst`, `runs/top_correlation.rst`) |
| Scan chains | `make scan-flush` (`doc/scan.rst`) |

### Open

| item | state |
|---|---|
| pob_top-base sign-off | the items of `signoff/pending`: one hold cell over its limits and -7.7 ps on one end, both for one more ECO round on the last run's parasitics; routing, ir, drc, clocks and goals are to be read from a whole run that ends |
| Skew across the hierarchy | 107.0 ps at SS against 100 ps: the top's clusters scale 0.55 from SS to FF, the partitions' flops 0.60 to 0.65 (`signoff/pending`, `runs/top_eco_clock.rst`) |
| Flat setup | -3.1 ps at SS on gc6_crd[1] |
| Insertion to a partition clock pin | 369.4 ps against 250 ps |
| Insertion in the final partition | 225 ps at the latest flop against 200 ps; the tree is one to two levels deeper than the base's |
| Reset faults of the base RTL | a reset of one clock domain alone makes the register port repeat its last access or acknowledge with no request, and asg_rdy, ras_vld and gcN_crd keep their value at the first reset edge: `make reset-faults` fails as listed in `tests/misses.txt`; the fix is described in the specification, section 11, and is not in the RTL |
| Mutant survivors | top 3, 22 and 100 and part 16 stand on proofs in words (`doc/design_review.rst`, section 3) |
| Final revision, top | not laid out; its partition's views and the final sign-off of both levels follow |
| Coverage and mutants, final revision | not run outside the whole sign-off |
| Block figures | `make block-figures` not rerun on these layouts |
| Partition size | NB = 48, the largest accepted, gives 15,825 cells at synthesis, short of the 21,000 estimate |
| Hand-off views | `make handoff` builds them; not run on these layouts |
| Style | older files still open with summary comments |

## Building

    make signoff                  # both levels from empty folders to GDS with their ECOs, both whole sign-off runs,
                                  # then flat timing, block figures, scan flush and the four-state check
    make signoff VARIANT=final    # the final revision, after make rtl-final
    make handoff                  # routed database, GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make model                    # the protocol models (outside CI)
    make reset-tests reset-faults # the reset runs of the top bench

The summary of `make signoff` is in `build/make-signoff/summary.txt`.
`doc/flow.rst` lists every stage, and `runs/` holds the table of runs and a
record of each run that decided something.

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

It ends with `N passed, M failed`. Three lanes run side by side: the
testbench sign-off runs of the base revision on every core but three, the
partition's flow through placement and its checks on one thread (`THREADS`
is pinned there), and the final revision's benches with the four-state runs on two. A failing step passes the run only if `tests/misses.txt`
lists it with its reason, and it is still counted as failed. CI builds the
partition through placement only. The routed partition, the top's layout and
the whole sign-off of both levels are left to `make signoff`.
The reset runs (`make reset-tests`, and `make reset-faults`, which shows
the listed miss `reset_faults`) stay outside CI, because their two simulator
builds of the top bench took over 25 minutes on a loaded machine. A clean-clone
dry run of the test command on that loaded machine (commit `f7ad9b2`, with
the reset runs still in it) passed every step before the reset runs, and the
top's testbench sign-off run alone took 50 minutes there, against the 20 that
CI aims at.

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
| `rtl_final` | `make rtl-final`: the final revision's RTL, `eco/cut_through.patch` applied to a copy of `rtl/` |
| `part_final_bench` | `signoff run signoff/pob_part.toml -D variant=final --only design,bench` |
| `top_final_bench` | `signoff run signoff/pob_top.toml -D variant=final --only design,bench` |
| `four_state` | `make four-state`: no control output unknown after reset, both levels |
| `four_state_broken` | `make four-state-broken`: the same check fails on copies without a reset |


A simulation by hand runs the simulator command of `tools/tools.mk` (`SIM`)
with `-f FILES.f --top pob_part_tb +test=workload`, where `FILES.f` lists the
design's files from `designs/pob_part-base.json`, then
`tb/models/fakeram_256x128.sv`, `tb/models/ICGx1_ASAP7_75t_R.sv` and the
bench.

## Documents

| document | what it holds |
|---|---|
| `doc/specification.rst` | the project specification: levels and names, ports, credits, reserve and truncation, ordering, store, register map, errors, figures, the units, latency, floorplan, clocking, scan chains, budgets, power |
| `doc/design_review.rst` | the review table: each design-review finding and second-review case, the test or run that answers it, its state |
| `doc/budgets.rst` | port budgets of both levels, the partition's derivation, hold at SS and FF |
| `doc/flow.rst` | the implementation flow, stage by stage |
| `doc/outline.rst` | the proposed frozen outline with its arithmetic |
| `doc/scan.rst` | the chain-flush test and the chain tables |
| `doc/interface.rst` | what is seen at every port and register of pob_top |
| `doc/integration.rst` | what chip integration needs: pins, clocks, reset, supply, scan, timing models |
| `runs/` | the table of runs and their records |
| `tools/README.rst` | the tools, their versions and the step each runs |
| `tests/cases/README.md` | the case-file format and the data function |

