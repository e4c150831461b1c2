# Thunersee-POB

Thunersee-POB is the primitive order buffer that feeds one raster engine of a
desktop GPU. Eight geometry clusters finish primitive batches out of API
order, and the block stores them and delivers them in order, one 256-bit beat
a cycle. It is implemented in ASAP7 at 900 MHz as eight partitions
(`pob_part`, four `fakeram_256x128` SRAMs each) in one row of a 9:1 strip
under a top (`pob_top`). The base revision drains a batch once it is
complete. The final revision adds cut-through: the head batch streams while
its cluster is still writing it. The final revision goes into the chip, and
the base is its fallback.

![pob_top, final revision, routed](doc/img/pob_top-final_route.png)

The picture is the routed top of the final revision after its ECO
(`doc/img/pob_top_route.png` is the base revision's).

**Release 1.2: commit `102e26d`.** One `make signoff` run from a clean
checkout of `102e26d` built both revisions at both levels from synthesis and
gave SIGNOFF PASS at all four names, pob_part-base, pob_part-final,
pob_top-base and pob_top-final, with the locked limits compared
(`runs/make-signoff-102e26d.rst`). The design is not signed off in full: the
project's flat timing misses the clock insertion budgets of the project
specification in both revisions and, in the final revision, the 100 ps
spread across the hierarchy at FF (107.5 ps), and the partitions' trees miss
their 200 ps budget (base 205.0 ps, final 235.5 ps). These misses stand in
`signoff/pending` with their figures, causes and attempts. Later commits
change tests, documents and the partition classes script only.

What each release's revisions carry is below. Those of releases 1.0 and
1.1 are superseded and no longer built.

| revision | release, commit | what it carries |
|---|---|---|
| base, final | 1.0, `7cf03fa` | the reset faults, read data lost across a reset, the hang on a repeated seq |
| eco1 (final with the reset fix, by a functional ECO) | 1.1, `8892e4d` | read data lost across a reset, the hang on a repeated seq |
| base, final | 1.2, `102e26d` | the reset fix and the mends of section Changes in release 1.2 |

## Targets and results

Figures come from the `make signoff` run on `102e26d`, which built both
revisions at both levels from a clean checkout
(`doc/reports/make_signoff_1.2.txt`, `runs/make-signoff-102e26d.rst`): part
and top figures from the whole sign-off runs, flat timing from `make
top-flat` and the IR sum and block SLVT share from `make block-figures` on
their parasitics and reports. Cell counts with taps are `make top-cells`,
and the partitions' clock insertion `make part-classes`, on the same layouts
and parasitics after the run. The setup and hold figures of the partition,
the top and flat timing are estimates, because `fakeram_256x128` has one
Liberty view, taken as typical and used at SS and FF (`doc/integration.rst`,
section Estimates).

| target (block implementation specification) | requirement | base revision | final revision |
|---|---|---|---|
| core clock, setup at SS with OCV (estimates) | 1.111 ns, slack >= 0 | part +41.6 ps, top +37.9 ps, flat +56.1 ps | part +23.7 ps, top +8.7 ps, flat +16.2 ps |
| hold at FF / SS (estimates) | slack >= 0 | part +7.0 / +27.0 ps, top +15.3 / +33.6 ps, flat +7.0 / +27.0 ps | part +8.6 / +28.6 ps, top +6.6 / +43.6 ps, flat +8.6 / +28.6 ps |
| skew across the hierarchy, every register | 100 ps | 83.7 ps at SS, 87.9 ps at FF | 60.2 ps at SS, 107.5 ps at FF (missed, `signoff/pending`) |
| partition clock insertion (project specification, section Clocking) | 200 ps | 179.9 to 205.0 ps at SS (missed, `signoff/pending`) | 221.6 to 235.5 ps at SS (missed, `signoff/pending`) |
| top insertion to a partition clock pin (same section) | 250 ps at SS | 347.7 ps (missed, `signoff/pending`) | 357.0 ps (missed, `signoff/pending`) |
| insertion to any register (same section) | 450 ps at SS | 574.4 ps (missed, `signoff/pending`) | 591.3 ps (missed, `signoff/pending`) |
| partition utilization | near 55% | 56.6% routed with taps | 57.8% routed with taps |
| static IR drop per rail | 2.5% (1.5% partition, 1.0% top, DR-10) | part 0.515%, top 0.809%, sum 1.324% | part 0.349%, top 0.836%, sum 1.185% |
| SLVT share | at most 28% of cells | part 3.35%, top 5.60%, block 3.84% | part 4.03%, top 4.58%, block 4.15% |
| outline | part 141.696 x 114.48 um, top 1,218.672 x 144.72 um | held | held ([frozen] 4 of 4 at both levels) |
| output throughput | 230 Gb/s | 230.42 Gb/s | 230.42 Gb/s |
| head advance to first beat | at most 8 cycles | 5 | 5 |
| cells | about 183,000 and 32 SRAMs | 19,927 a partition, 54,394 top, 213,810 in all with the top's taps | 21,329 a partition, 61,176 top, 231,808 in all |
| power at TT, workload | for information | part 28.3 mW, top 232.6 mW | part 29.2 mW, top 240.4 mW |

The final revision's partition is 1,319 cells (+8.1%) larger at synthesis
and its clock tree deeper. Its top needs more hold cells than the base's
(18,872 against 12,615). The top's power is almost all the partitions'.

The top's 54,394 placed cells (base) are 10,576 taps, 17,213 cells of logic,
12,615 hold cells, 10,174 repeaters, 2,650 port buffers and 1,166 clock-tree
cells; the final top's 61,176 are 10,576 taps, 17,441 logic, 18,872 hold
cells, 10,785 repeaters, 2,407 port buffers and 1,095 clock-tree cells
(`make top-cells`).

## Changes in release 1.2

Release 1.2 mends four faults that runs at the ports of pob_top found in
release 1.1 (`doc/design_review.rst`, section 6), in the RTL of both
revisions, and lays both out anew from synthesis:

| fault | mend | test of the top bench, failing on release 1.1's RTL |
|---|---|---|
| a register read in flight when `rst_n` falls is acknowledged with 0 | `rd_hold` has no reset and loads only at an access made out of reset | `+test=reset_read` (also the end of `+test=reset`) |
| a seq assigned twice to one cluster hangs the output | a beat joins the oldest open entry of its seq | `+test=seq_repeat` |
| the base keeps the reset faults that eco1 mended | the base RTL carries the same reset fix | `make reset-faults REV=base` |
| synchronisers are plain flops found by name patterns | every synchroniser is a `pob_sync` instance, and the flow stops unless it finds four | `make top-sync-wrappers` |

The reset runs of the top bench (project specification, section Reset;
`make reset-tests reset-faults REV=...`), in Verilator and the simulator,
all pass in both revisions, where release 1.1's base and final failed
`reset_core`, `reset_reg` and `reset_ports` and every revision of it failed
`reset_read`:

| run | base | final |
|---|---|---|
| `reset_first` | pass | pass |
| `reset_min`, with three random starts | pass | pass |
| `reset_read` | pass | pass |
| `reset_core` | pass | pass |
| `reset_reg` | pass | pass |
| `reset_ports` | pass | pass |

The flow no longer cuts the paths of the last scan chain's ports on
`reg_clk` (`flow/pob_top/constraints.tcl`), and the placed partition's
supply check counts open pins before anything connects them
(`tests/ci/place_checks.tcl`).

Revision eco1 is retired: its changes are in the RTL of both revisions. Its
patch and ECO scripts (`eco/reset.patch`, `flow/pob_part/eco1.tcl`,
`flow/pob_top/eco1.tcl`, `flow/eco_cones.mk`, `designs/*-eco1.json`,
`signoff/*-eco1.toml`) stay in the tree, outside the build and CI; they run
on commit `8892e4d` (`make signoff SIGNOFF_VARIANTS="final eco1"`).

## State

| level | verdict (`make signoff` on `102e26d`) | whole run |
|---|---|---|
| pob_part-base | **SIGNOFF PASS**, 28 checks with the lock | `signoff run -j 7 --record signoff/pob_part.toml` |
| pob_part-final | **SIGNOFF PASS**, 29 checks with the lock and frozen | `signoff run -j 7 --record signoff/pob_part.toml -D variant=final` |
| pob_top-base | **SIGNOFF PASS**, 29 checks with the lock, drc over all 366 windows | `signoff run -j 7 --record signoff/pob_top.toml` |
| pob_top-final | **SIGNOFF PASS**, 30 checks with the lock and frozen, drc over all 366 windows | `signoff run -j 7 --record signoff/pob_top.toml -D variant=final` |

The run passed 24 of its 26 steps. The two failed steps are flat timing:
the base's misses only the insertion budgets, the final's the insertion
budgets and the spread at FF. The reset runs, four-state runs and chain
flush of both revisions passed. Report excerpts of the whole runs, of flat
timing and of the base's stages are in `doc/reports/pob_part` and
`doc/reports/pob_top` (`*_final.txt` for the final revision; `*_eco1.txt` are
release 1.1's).

### Closed

| item | evidence |
|---|---|
| Project specification with floorplan, clocking, units, budgets, reset and the final revision | `doc/specification.rst` |
| Interface: every port and register of pob_top, and the cases where requests meet | `doc/interface.rst` |
| Review table: design review, second review, mutant survivors, the cut-through change's model findings and its independent review, the reset fix's review, the faults seen at the ports of release 1.1 | `doc/design_review.rst` |
| Transaction model, both revisions | `python3 model/run_tests.py`: 29 passed; every test fails on its deliberately broken model (`--mutants`, 28 of 28) |
| Protocol models, base and cut-through | `make model`: 16 runs as expected, the longest 160 s (not rerun after release 1.1) |
| RTL, final revision | `eco/cut_through.patch`, applied by `make rtl-final`; 17,627 cells of the partition at synthesis |
| Reset | both revisions meet every reset run in both simulators (`make reset-tests reset-faults REV=base` and `REV=final`, in CI and in `make signoff`) |
| Benches, coverage and mutants | passed in the whole runs of both partitions and both tops; the final top's survivor 102 gets a bench case and 108 a proof on later commits (`doc/design_review.rst`, section Mutant survivors) |
| Four-state runs | `make four-state REV=base` and `REV=final` (in `make signoff`); `make four-state-broken` fails on copies without a reset |
| Synchronisers | every synchroniser is a `pob_sync` instance; the flow stops unless it finds four, and `make top-sync-wrappers` sees it stop on four bad copies |
| Top clock | clusters balanced on global routes at the clock stage and on sign-off's wires in the ECO (`runs/top_grt_balance.rst`) |
| Partition abstract, top grid, correlation | `runs/part_abstract_open.rst`, `runs/top_ir_straps.rst`, `runs/top_correlation.rst` |
| Scan chains | `make scan-flush`, both revisions (`doc/scan.rst`) |
| CI time | 10 to 12 minutes in clean-clone runs (section Tests), at the aim |
| Release 1.2 | `make signoff` on `102e26d`: SIGNOFF PASS at all four names in one run (`runs/make-signoff-102e26d.rst`) |
| Hand-off views | `make handoff-all THREADS=8` after `make signoff` in the same clone of `102e26d` (`doc/integration.rst`): 34 views for each revision, no stage rebuilt, the top abstract check PASS in both (2,654 signal pin shapes open from the edge) |
| SRAM power | the locked limits add 2.5 mW to each SRAM's Liberty power on the workload (2.58 mW), so sign-off counts about 5.1 mW an SRAM, 20.3 mW a partition, where the specification's estimate is 2.5 mW; the limit is kept, and the power and IR-drop figures above are conservative by about 10 mW a partition (project specification, section Power and IR drop) |

### Open

| item | state |
|---|---|
| Full sign-off | the flat-timing steps of `make signoff` fail on the rows below, so the design is not signed off in full |
| Spread across the hierarchy, final revision | 107.5 ps at FF against 100 ps, after the partition's tree grew in release 1.2 (`signoff/pending`); the base meets it |
| Insertion to a partition clock pin | 347.7 ps (base) and 357.0 ps (final) at SS against 250 ps (`signoff/pending`) |
| Insertion to any register | 574.4 ps (base) and 591.3 ps (final) at SS against 450 ps, which follows from the rows above and below (`signoff/pending`) |
| Insertion in the partition | 205.0 ps (base) and 235.5 ps (final) to the latest flop against 200 ps (`signoff/pending`); the base met it before release 1.2 |
| Mutant survivors | part 16 proved equivalent by the formal tool (`make mutant-proofs`); top 3 caught in the partition by the full-table case, which the partition's sign-off list runs as `+test=review,full_table`, while no top run can show it; for top 23 and 100 the formal tool proves that no allocation finds `nf` empty, in the partition's ingress, write stage, credit manager and the mutant's allocator, under two rules of the table and the drain that stay in words (`make mutant-proofs`); the rules, the data independence of block numbers and so equivalence at the ports rest on words and the invariant checks (spare and lost-block), since no bench test can tell them from the design and a miter would need a map between the copies' block numbers; the final top's 108 is proved equivalent at the drain under two write-stage rules that the drain's assertions check; the equivalence checker decides none of them (`tests/misses.txt`, `mutant_eq`; `doc/design_review.rst`, section Mutant survivors) |

## Building

    make signoff          # every revision and level from empty folders: layouts with their ECOs,
                          # whole sign-off runs, flat timing, block figures, chain flush, four-state runs
    make signoff SIGNOFF_VARIANTS=base   # one revision; the layouts it starts from are built too
    make handoff-all      # after make signoff: database, GDS, LEF, Liberty, netlist, SPEF and SDC of
                          # both levels and every revision, into build/handoff/
    make model            # the protocol models (outside CI)
    make reset-tests reset-faults REV=final  # the reset runs of the top bench (REV=base or final)

`make signoff` runs `SIGNOFF_JOBS` steps side by side, with `SIGNOFF_CORES`
cores for each sign-off run and `THREADS` for the layout. With
`SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8` it took 1 h 46 min on 15 cores for
base and final; the two tops' whole runs, side by side, took most of it,
mostly their drc. `THREADS` enters the stages' keys, so every later make in
the same build folder (`make handoff-all`, `make part-classes`, `make
top-cells`) needs the value of the `make signoff` before it, or it
synthesizes again. Its summary is `build/make-signoff/summary.txt`.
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

It ends with `N passed, M failed`. Four lanes run side by side. The top's
testbench sign-off run starts at once with twelve job slots (`TOP_JOBS`),
because sign-off builds the top's bench three times (bench, coverage,
mutants) and each build holds four slots. The partition lane runs the
partition's testbench sign-off run, the transaction model's tests, the final
revision's partition bench and reset runs, the four-state runs and the
block-figures test. The flow lane synthesizes the top beside the partition's
placement, then runs the placed partition's checks, the synchroniser search
and both early runs side by side, one thread each (`THREADS` is pinned). The
fourth lane runs the base revision's reset runs. A step whose input step
failed fails without running. A failing step passes the run only if
`tests/misses.txt` lists it with its reason, and it is still counted as
failed. CI builds the partition through placement only. The routed
partition, the top's layout, the whole sign-off of both levels and the final
revision's top bench are left to `make signoff`.

A clean-clone run of `.ci/run` on commit `066c8d6`, with an empty HOME, took
720 s (12 min) on a machine that was also running the release's `make signoff`,
and passed 23 of 23 steps; the top's testbench run took 652 s of it. On
`6af997f`, whose tests and scripts later commits leave as they are, it took
584 s and passed 23 of 23.

| step | what it runs |
|---|---|
| `model` | `python3 model/run_tests.py`, the transaction model's tests |
| `part_verif` | `signoff run signoff/pob_part.toml --only lock,design,bench,coverage,mutants` |
| `top_verif` | `signoff run signoff/pob_top.toml --only lock,design,bench,coverage,mutants` |
| `part_place` | `make part-place`: synthesis, floorplan, placement and scan stitching of the partition |
| `part_checks` | `make part-place-checks`: in both modes, no constraint that matches nothing, no unconstrained endpoint, a legal placement, the four macros placed and fixed, and every supply pin on a whole grid |
| `part_targets` | `make part-targets`: the placed partition and the flow's settings against the project specification (sections Floorplan, Scan chains and Budgets) |
| `part_eq` | `make part-eq`: the scan-stitched placed netlist proved equal to the RTL, with `scan_en` held at 0 |
| `part_bad` | `make part-bad-inputs`: the three checks above on their failing cases, where each must fail |
| `part_early` | `signoff run signoff/pob_part.toml --early build/pob_part/base/place.def` |
| `top_synth` | `make top-synth` |
| `part_views` | `make part-placed-views`: Liberty views of the placed partition at SS, TT and FF, with ideal clocks |
| `top_early` | `signoff run signoff/pob_top.toml --early build/pob_top/base/synth.v -D part_views=build/pob_part/base/placed_views` |
| `block_figures` | `bash tests/block_figures_test.sh`: the block-figures check on its failing cases |
| `rtl_final` | `make rtl-final`: the final revision's RTL, `eco/cut_through.patch` applied to a copy of `rtl/` |
| `part_final_bench` | `signoff run signoff/pob_part.toml -D variant=final --only design,bench` |
| `four_state` | `make four-state`: no control output unknown after reset, both levels |
| `four_state_broken` | `make four-state-broken`: the same check fails on copies without a reset |
| `four_state_final` | `make four-state REV=final` |
| `top_sync` | `make top-sync-wrappers`: the synchroniser search on the top's netlist, and on four bad copies of its names, each of which must stop it |
| `base_reset_faults`, `final_reset_faults` | `make reset-faults REV=...`: `reset_core`, `reset_reg` and `reset_ports`, in Verilator and the simulator |
| `base_reset_tests`, `final_reset_tests` | `make reset-tests REV=...`: `reset_first`, `reset_min` (also from three random start states) and `reset_read` |

## Documents

| document | what it holds |
|---|---|
| `doc/specification.rst` | the project specification: levels and names, ports, credits, reserve and truncation, ordering, store, register map, errors, reset, figures, units, latency, floorplan, clocking, scan chains, budgets, power, the final revision |
| `doc/design_review.rst` | the review table: each finding and case, the test or run that answers it, its state |
| `doc/budgets.rst` | port budgets of both levels, the partition's derivation, hold at SS and FF |
| `doc/flow.rst` | the implementation flow, stage by stage |
| `doc/outline.rst` | the frozen outline with its arithmetic |
| `doc/scan.rst` | the chain-flush test and the chain tables |
| `doc/interface.rst` | what is seen at every port and register of pob_top |
| `doc/integration.rst` | what chip integration needs: pins, clocks, reset, supply, scan, timing models |
| `runs/` | the table of runs and their records |
| `tools/README.rst` | the tools, their versions and the step each runs |
| `tests/cases/README.md` | the case-file format and the data function |
