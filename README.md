# Thunersee-POB

Thunersee-POB is the primitive order buffer that feeds one raster engine of a
desktop GPU. Eight geometry clusters finish primitive batches out of API
order, and the block stores them and delivers them in order, one 256-bit beat
a cycle. It is implemented in ASAP7 at 900 MHz as eight partitions
(`pob_part`, four `fakeram_256x128` SRAMs each) in one row of a 9:1 strip
under a top (`pob_top`). The base revision drains a batch once it is
complete. The final revision adds cut-through: the head batch streams while
its cluster is still writing it. The eco1 revision is the final revision
with a reset fix (`eco/reset.patch`), put into the final's signed-off
layouts by a functional ECO (`doc/flow.rst`, section Functional ECO).

![pob_top, final revision, routed](doc/img/pob_top-final_route.png)

The picture is the routed top of the final revision after its ECO
(`doc/img/pob_top_route.png` is the base revision's, and
`doc/img/pob_top-eco1_route.png` eco1's after the functional ECO).

**Release 1.0: commit `7cf03fa`.** One `make signoff` run from a clean
checkout of `7cf03fa` gave SIGNOFF PASS at all four names, pob_part-base,
pob_part-final, pob_top-base and pob_top-final, with the locked limits
compared (`runs/make-signoff-7cf03fa.rst`). The design is not signed off in
full: the project's flat timing, one of the scripts that sign-off needs
beside the command, misses the clock insertion budgets of the project
specification (to the partition clock pins, to the latest register, and in
the final partition) while it meets setup, hold and the 100 ps spread. These
misses stand in `signoff/pending` with their figures, causes and attempts.
Later commits change documents and the flat and block-figures scripts only.
Make still rebuilds release 1.0's layouts from the same inputs: on `74696bd`
the 27 stage keys of base and final, from synthesis to the top's route, equal
those of that run's build.

**Release 1.1 (eco1): commit `8892e4d`.** One `make signoff
SIGNOFF_VARIANTS="final eco1"` run from a clean checkout of `8892e4d` rebuilt
the base's layouts as the start, the final's and eco1's, and gave SIGNOFF
PASS at pob_part-final, pob_top-final, pob_part-eco1 and pob_top-eco1, with
the locked limits compared and eco1's [frozen] tables on the final's routed
layouts (`runs/make-signoff-8892e4d.rst`). The base's names were signed off
by release 1.0 and were not run again. The same insertion misses stand, so
the design is still not signed off in full. Later commits change documents,
records, the mutant checks, the run summary's tally, and a guard that stops an
ECO revision's own floorplan and route stages; no stage key changed.

## Targets and results

Base and final figures come from the `make signoff` run on `7cf03fa`, which
built both revisions at both levels from a clean checkout
(`doc/reports/make_signoff.txt`, `runs/make-signoff-7cf03fa.rst`), and
eco1's from the `make signoff` run on `8892e4d` (`doc/reports/make_signoff_1.1.txt`,
`runs/make-signoff-8892e4d.rst`), which gave the final's figures again: part and
top figures from the whole sign-off runs, flat timing from `make
top-flat` and the IR sum and block SLVT share from `make block-figures` on
their parasitics and reports. The insertion to the latest register was read
from that run's flat summaries. Cell counts with taps are `make top-cells`,
and the partitions' clock insertion `make part-classes`, on the same
layouts and parasitics. The setup and hold figures of the partition, the top
and flat timing are estimates, because `fakeram_256x128` has one Liberty
view, taken as typical and used at SS and FF (`doc/integration.rst`,
section Estimates).

| target (block implementation specification) | requirement | base revision | final revision | eco1 revision |
|---|---|---|---|---|
| core clock, setup at SS with OCV (estimates) | 1.111 ns, slack >= 0 | part +59.0 ps, top +33.4 ps, flat +59.0 ps | part +55.9 ps, top +10.2 ps, flat +17.5 ps | part +22.8 ps, top +11.9 ps, flat +19.8 ps |
| hold at FF / SS (estimates) | slack >= 0 | part +6.3 / +23.5 ps, top +15.1 / +41.5 ps, flat +7.4 / +27.6 ps | part +5.0 / +28.3 ps, top +11.5 / +29.5 ps, flat +8.0 / +28.3 ps | part +5.0 / +28.3 ps, top +11.5 / +29.5 ps, flat +8.0 / +28.3 ps |
| skew across the hierarchy, every register | 100 ps | 90.7 ps at SS, 85.3 ps at FF | 80.1 ps at SS, 97.7 ps at FF | 80.0 ps at SS, 97.8 ps at FF |
| partition clock insertion (project specification, section Clocking) | 200 ps | 178.7 to 198.6 ps at SS | 207.8 to 225.3 ps at SS (missed, `signoff/pending`) | the final's tree, which the ECO keeps (missed, `signoff/pending`) |
| top insertion to a partition clock pin (same section) | 250 ps at SS | 374.4 ps (missed, `signoff/pending`) | 380.3 ps (missed, `signoff/pending`) | 380.4 ps (missed, `signoff/pending`) |
| insertion to any register (same section) | 450 ps at SS | 604.7 ps (missed, `signoff/pending`) | 625.9 ps (missed, `signoff/pending`) | 625.8 ps (missed, `signoff/pending`) |
| partition utilization | near 55% | 56.2% routed with taps | 57.7% routed with taps, 54.6% at synthesis | 57.7% routed with taps |
| static IR drop per rail | 2.5% (1.5% partition, 1.0% top, DR-10) | part 0.321%, top 0.814%, sum 1.135% | part 0.349%, top 0.837%, sum 1.185% | part 0.349%, top 0.837%, sum 1.186% |
| SLVT share | at most 28% of cells | part 3.5%, top 6.7%, block 4.22% | part 3.8%, top 4.6%, block 3.97% | part 3.8%, top 4.6%, block 3.98% |
| outline | part 141.696 x 114.48 um, top 1,218.672 x 144.72 um | held | held ([frozen] 4 of 4 at both levels) | held ([frozen] 7 of 7 at both levels) |
| output throughput | 230 Gb/s | 230.42 Gb/s | 230.42 Gb/s | 230.42 Gb/s |
| head advance to first beat | at most 8 cycles | 5 | 5 | 5 |
| cells | about 183,000 and 32 SRAMs | 19,327 a partition, 56,303 top, 210,919 in all with taps | 20,993 a partition, 55,499 top, 223,443 in all | 20,993 a partition, 55,564 top (sign-off's 44,988 and the final's 10,576 taps), 223,508 in all |
| power at TT, workload | for information | part 28.4 mW, top 234.1 mW | part 29.2 mW, top 240.5 mW | part 29.2 mW, top 240.5 mW |

The final revision's partition is 1,340 cells (+8.5%) larger at synthesis
and its clock tree one to two levels deeper. Its top needs fewer hold cells
than the base's (12,853 against 13,856) with the base's pins and the feed
repeater, and keeps 2.3 ps of the block's spread at FF. The top's power is
almost all the partitions' (227.5 mW of the base top's 234.1 mW are the
eight partitions' Liberty power on the top's workload).

The top's 56,303 placed cells (base) are 10,576 taps, 17,204 cells of logic,
13,856 hold cells, 10,816 repeaters, 2,647 port buffers and 1,204 clock-tree
cells; the final top's 55,499 are 10,576 taps, 17,364 logic, 12,853 hold
cells, 10,903 repeaters, 2,634 port buffers and 1,169 clock-tree cells
(`make top-cells`; the leaf bypass of the final top's ECO removed one
clock-tree cell).

## The eco1 revision

The reset runs of the top bench (project specification, section Reset;
`make reset-tests reset-faults REV=...`), in Verilator and the simulator:

| run | base | final | eco1 |
|---|---|---|---|
| `reset_first` | pass | pass | pass |
| `reset_min`, with three random starts | pass | pass | pass |
| `reset_core` | fail (repeats the last access) | fail | pass |
| `reset_reg` | fail (`reg_ack` with no request) | fail | pass |
| `reset_ports` | fail (`asg_rdy` at the first reset edge) | fail | pass |

Base and final were run on `5d86656` (`runs/reset-final.rst`), eco1 in CI on
`bb4a411` and in its sign-off records (`runs/eco1-function.rst`). The fix
is a patch of four units: `asg_rdy` and `ras_vld` also cleared from
`rs_c[1]`, `gc_crd` from the partition's `rst_n` input, and the register
port's handshake made four-phase (three registers removed). An independent
review of the changed specification found ten faults of the text, ER-1 to
ER-10, fixed in the specification and the interface with no RTL change
(`doc/design_review.rst`, section 5).

The ECO stage (`make VARIANT=eco1 part-eco-cones top-eco-cones`) takes the
changed points from the equivalence checker's comparison of the final and
eco1 netlists, copies only the gates behind new functions into the final's
signed-off databases, and reroutes only the nets it touched, with the
unchanged cells locked while new cells are placed and both clock trees kept.
At the top the repair on the routed wires shifted 212 unchanged cells by at
most 0.54 um, which the `[frozen]` table lists:

| level | changed points | cells added | removed | resized | nets rerouted (sign-off) |
|---|---|---|---|---|---|
| pob_part | 2 (`crd_q`) | 2 | 2 | 0 | 9 |
| pob_top | 86 | 378 | 313 | 34 | 1,392 |

Against the final revision:

| figure | final | eco1 |
|---|---|---|
| setup at SS, part / top / flat (estimates) | +55.9 / +10.2 / +17.5 ps | +22.8 / +11.9 / +19.8 ps |
| hold at FF, part / top / flat (estimates) | +5.0 / +11.5 / +8.0 ps | +5.0 / +11.5 / +8.0 ps |
| hold at SS, part / top / flat (estimates) | +28.3 / +29.5 / +28.3 ps | +28.3 / +29.5 / +28.3 ps |
| spread at SS / FF (flat) | 80.1 / 97.7 ps | 80.0 / 97.8 ps |
| insertion to a partition pin / any register at SS | 380.3 / 625.9 ps | 380.4 / 625.8 ps (missed, `signoff/pending`) |
| IR drop, part / top / sum | 0.349% / 0.837% / 1.185% | 0.349% / 0.837% / 1.186% |
| SLVT share, part / top / block | 3.8% / 4.6% / 3.97% | 3.8% / 4.6% / 3.98% |
| power at TT, part / top | 29.2 / 240.5 mW | 29.2 / 240.5 mW |
| chain flush | 4 of 4 | 4 of 4 |

Both columns come from the `make signoff` run on `8892e4d`
(`runs/make-signoff-8892e4d.rst`), whose final figures equal release 1.0's.
The one-by-one runs of eco1 before it gave the same figures
(`runs/eco1-part.rst`, `runs/eco1-top.rst`, `runs/eco1-flat-scan.rst`).

## State

| level | verdict (base in `make signoff` on `7cf03fa`, final and eco1 in `make signoff` on `8892e4d`) | whole run |
|---|---|---|
| pob_part-base | **SIGNOFF PASS**, 28 checks with the lock | `signoff run -j 7 --record signoff/pob_part.toml` |
| pob_part-final | **SIGNOFF PASS**, 29 checks with the lock and frozen | `signoff run -j 7 --record signoff/pob_part.toml -D variant=final` |
| pob_top-base | **SIGNOFF PASS**, 29 checks with the lock, drc over all 366 windows | `signoff run -j 7 --record signoff/pob_top.toml` |
| pob_top-final | **SIGNOFF PASS**, 30 checks with the lock and frozen, drc over all 366 windows | `signoff run -j 7 --record signoff/pob_top.toml -D variant=final` |
| pob_part-eco1 | **SIGNOFF PASS**, 29 checks with the lock, frozen (placement and clock tree kept) and the ECO's goals | `signoff run -j 7 --record signoff/pob_part.toml -D variant=eco1` |
| pob_top-eco1 | **SIGNOFF PASS**, 30 checks with the lock, frozen (placement and clock tree kept) and the ECO's goals, drc over all 366 windows | `signoff run -j 7 --record signoff/pob_top.toml -D variant=eco1` |

Release 1.0's run passed 21 of its 23 steps and release 1.1's 24 of its 26;
in both the flat-timing steps failed on the insertion budgets alone. Each
rebuilt byte for byte the layouts that had been signed off one by one before
(`runs/make-signoff-a8b7c91.rst`, `runs/top-final-pins-feeds.rst`,
`runs/make-signoff-8892e4d.rst`). Report excerpts of the whole runs and of
flat timing are in `doc/reports/pob_part` and `doc/reports/pob_top`
(`*_final.txt` and `*_eco1.txt` for those revisions).

### Closed

| item | evidence |
|---|---|
| Project specification with floorplan, clocking, units, budgets, reset and the final revision | `doc/specification.rst` |
| Interface: every port and register of pob_top, and the cases where requests meet | `doc/interface.rst` |
| Review table: design review, second review, mutant survivors, the cut-through change's model findings and its independent review (CR-1 to CR-9) | `doc/design_review.rst` |
| Transaction model, both revisions | `python3 model/run_tests.py`: 28 passed; every test fails on its deliberately broken model (`--mutants`, 27 of 27) |
| Protocol models, base and cut-through | `make model`: 16 runs as expected, the longest 160 s |
| RTL, final revision | `eco/cut_through.patch`, applied by `make rtl-final`; 17,165 cells at synthesis |
| RTL, eco1 revision (reset fix) | `eco/reset.patch` after the cut-through patch, applied by `make rtl-eco1`; every reset run, both bench lists, the four-state runs and sign-off's function checks pass (`runs/eco1-function.rst`) |
| Benches, coverage and mutants | passed in the whole runs of both partitions and both tops |
| Four-state runs | `make four-state` (in `make signoff`); `make four-state-broken` fails on copies without a reset |
| Top clock | clusters balanced on global routes at the clock stage and on sign-off's wires in the ECO (`runs/top_grt_balance.rst`) |
| Partition abstract, top grid, correlation | `runs/part_abstract_open.rst`, `runs/top_ir_straps.rst`, `runs/top_correlation.rst` |
| Scan chains | `make scan-flush`, both revisions (`doc/scan.rst`) |
| CI time | 11 minutes in a clean-clone run on an idle machine, 20 on a loaded one, at the aim (section Tests); the top's testbench run is the whole critical path |
| Release 1.0 | `make signoff` on `7cf03fa`: SIGNOFF PASS at all four names in one run (`runs/make-signoff-7cf03fa.rst`) |
| Release 1.1 | `make signoff SIGNOFF_VARIANTS="final eco1"` on `8892e4d`: SIGNOFF PASS at the final's and eco1's four names in one run, with the ECO netlists proved equal to the patched RTL and every eco1 reset run passing (`runs/make-signoff-8892e4d.rst`) |
| SRAM power | the locked limits add 2.5 mW to each SRAM's Liberty power on the workload (2.58 mW), so sign-off counts about 5.1 mW an SRAM, 20.3 mW a partition, where the specification's estimate is 2.5 mW; the limit is kept, and the power and IR-drop figures above are conservative by about 10 mW a partition (project specification, section Power and IR drop) |
| Hand-off views | `make handoff-all` after `make signoff` (`doc/integration.rst`); base and final built from the run on `7cf03fa`, eco1 and the final again from the run on `8892e4d` (`make handoff VARIANT=...`), 34 views for each revision |

### Open

| item | state |
|---|---|
| Full sign-off | the flat-timing steps of `make signoff` fail on the insertion budgets below, so the design is not signed off in full |
| Insertion to a partition clock pin | 374.4 ps (base), 380.3 ps (final) and 380.4 ps (eco1) at SS against 250 ps (`signoff/pending`) |
| Insertion to any register | 604.7 ps (base), 625.9 ps (final) and 625.8 ps (eco1) at SS against 450 ps, which follows from the row above (`signoff/pending`) |
| Insertion in the final and eco1 partition | 225.3 ps to the latest flop against 200 ps (`signoff/pending`) |
| Reset faults of the base and final RTL | a reset of one clock domain alone repeats a register access or acknowledges with no request, and asg_rdy, ras_vld and gcN_crd keep their value at the first reset edge (`tests/misses.txt`, `reset_faults`; `runs/reset-final.rst`); both RTLs are frozen; the eco1 revision passes every reset run |
| Mutant survivors | part 16 proved equivalent by the formal tool (`make mutant-proofs`); top 3 caught in the partition by the full-table case, which the partition's sign-off list runs as `+test=review,full_table`, while no top run can show it; for top 23 and 100 the formal tool proves that no allocation finds `nf` empty, in the partition's ingress, write stage, credit manager and the mutant's allocator, under two rules of the table and the drain that stay in words (`make mutant-proofs`); the rules, the data independence of block numbers and so equivalence at the ports rest on words and the invariant checks (spare and lost-block), since no bench test can tell them from the design and a miter would need a map between the copies' block numbers; the equivalence checker decides none of the four (`tests/misses.txt`, `mutant_eq`; `doc/design_review.rst`, section Mutant survivors) |

## Building

    make signoff          # every revision and level from empty folders: layouts with their ECOs,
                          # whole sign-off runs, flat timing, block figures, chain flush, four-state runs
    make signoff SIGNOFF_VARIANTS="final eco1"   # some revisions; the layouts they start from are built too
    make handoff-all      # after make signoff: database, GDS, LEF, Liberty, netlist, SPEF and SDC of
                          # both levels and every revision, into build/handoff/
    make model            # the protocol models (outside CI)
    make reset-tests reset-faults REV=eco1   # the reset runs of the top bench (REV=base, final or eco1)

`make signoff` runs `SIGNOFF_JOBS` steps side by side, with `SIGNOFF_CORES`
cores for each sign-off run and `THREADS` for the layout. With
`SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8` it took 3 h 29 min on 15 cores
for base and final, and 2 h 35 min for final and eco1; the two tops' whole
runs, side by side, took most of it, mostly their drc. `THREADS` enters the stages' keys, so `make handoff-all`
needs the same value as the `make signoff` before it. Its summary is `build/make-signoff/summary.txt`. `doc/flow.rst` lists every stage, and
`runs/` holds the table of runs and a record of each run that decided
something.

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

It ends with `N passed, M failed`. Three lanes run side by side. The top's
testbench sign-off run starts at once with twelve job slots (`TOP_JOBS`),
because sign-off builds the top's bench three times (bench, coverage,
mutants) and each build holds four slots. The partition lane runs the
partition's testbench sign-off run, the transaction model's tests, the final
revision's partition bench, the four-state runs and the block-figures test.
The flow lane synthesizes the top beside the partition's placement, then runs
the placed partition's checks and both early runs side by side, one thread
each (`THREADS` is pinned). A step whose input step failed fails without
running. A failing step passes the run only if `tests/misses.txt` lists it
with its reason, and it is still counted as failed. CI builds the partition
through placement only. The routed partition, the top's layout, the whole
sign-off of both levels and the final revision's top bench are left to
`make signoff`. A fourth lane runs the eco1 revision's five reset runs in
both simulators (`make reset-faults` and `make reset-tests` with
`REV=eco1`). The base and final revisions fail three of them
(`tests/misses.txt`, `reset_faults`), so their reset runs stay outside CI.

A clean-clone run of `.ci/run` on commit `bb4a411`, with an empty HOME,
took 833 s (13 min 53 s) on a machine that was also running a whole sign-off
of the top, and passed 19 of 19 steps; the top's testbench run took 827 s of
it. On `eca105b`, before the eco1 lane, it took 639 s on an otherwise idle
machine, and on `be61643`, after release 1.1, 626 s with 19 of 19 passed.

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
| `eco1_reset_faults` | `make reset-faults REV=eco1`: `reset_core`, `reset_reg` and `reset_ports` on the eco1 revision, in Verilator and the simulator |
| `eco1_reset_tests` | `make reset-tests REV=eco1`: `reset_first` and `reset_min`, the latter also from three random start states |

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
