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

**Release 1.6: commit `66322aa`.** One `make signoff` run from a clean
checkout of `66322aa` built both revisions at both levels from synthesis and
gave SIGNOFF PASS at all four names, pob_part-base, pob_part-final,
pob_top-base and pob_top-final, with the locked limits compared, and every
step of the run passed: flat timing meets the spread and the clock
insertion budgets in both revisions, the short-edge gap check finds no gap
under the kit's rules S.1 to S.5 at either level, and the block figures,
chain flush, reset runs and four-state runs pass
(`runs/make-signoff-66322aa.rst`). The design is signed off at every
target. One row stands pending, a `tool:` row: sign-off's drc passes gaps at
short edges on M1 to M3, and the project's own whole-die check stands in
(section Open). Release 1.6 mends a layout fault of release 1.5 at both
levels, M3 wires 21 nm from the power grid's via pads where the kit's rules
ask 25 nm, which neither sign-off's drc nor release 1.5's gap check failed
(section Changes in release 1.6), with release 1.5's RTL. `make
handoff-all` built the hand-off views of both revisions from the same run.

What each release's revisions carry is below. Those of releases 1.0 to
1.5 are superseded and no longer built.

| revision | release, commit | what it carries |
|---|---|---|
| base, final | 1.0, `7cf03fa` | the reset faults, read data lost across a reset, the hang on a repeated seq |
| eco1 (final with the reset fix, by a functional ECO) | 1.1, `8892e4d` | read data lost across a reset, the hang on a repeated seq |
| base, final | 1.2, `102e26d` | the reset fix and the mends of section Changes in release 1.2; misses the clock insertion budgets and, in the final, the spread at FF |
| base, final | 1.3, `e8233e1` | release 1.2's RTL, laid out with the clock trees of section Changes in release 1.3; a one-beat batch stored before its turn leaves its partition holding the grant, and the partition's next batch of that seq leaves out of order and stops the output |
| base, final | 1.4, `29d2291` | the grant mend of section Changes in release 1.4, laid out with release 1.3's clock trees; the final top has an M3 gap of 14 nm at `u_part3`'s north edge |
| base, final | 1.5, `3144bcf` | release 1.4's RTL and partition layouts, both tops laid out anew on the partition's abstract with its metal past the outline (section Changes in release 1.5); M3 wires 21 nm from the 34 nm ends of the power grid's via pads at both levels |
| base, final | 1.6, `66322aa` | release 1.5's RTL, both levels laid out anew with the kit's short-edge spacing on M3 (section Changes in release 1.6) |

## Targets and results

Figures come from the `make signoff` run on `66322aa`, which built both
revisions at both levels from a clean checkout
(`doc/reports/make_signoff_1.6.txt`, `runs/make-signoff-66322aa.rst`): part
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
| core clock, setup at SS with OCV (estimates) | 1.111 ns, slack >= 0 | part +54.1 ps, top +56.1 ps, flat +47.0 ps | part +35.5 ps, top +98.0 ps, flat +84.2 ps |
| hold at FF / SS (estimates) | slack >= 0 | part +5.9 / +29.5 ps, top +15.1 / +43.1 ps, flat +8.5 / +29.5 ps | part +7.3 / +23.0 ps, top +13.3 / +36.2 ps, flat +7.3 / +22.9 ps |
| skew across the hierarchy, every register | 100 ps | 55.4 ps at SS, 58.6 ps at FF | 49.0 ps at SS, 66.0 ps at FF |
| partition clock insertion (project specification, section Clocking) | 200 ps | 170.3 to 187.9 ps at SS (182.7 ps flat) | 172.8 to 190.1 ps at SS (185.3 ps flat) |
| top insertion to a partition clock pin (same section) | 250 ps at SS | 236.9 ps | 237.3 ps |
| insertion to any register (same section) | 450 ps at SS | 439.8 ps | 440.9 ps |
| partition utilization | near 55% | 56.3% routed with taps | 57.7% routed with taps |
| static IR drop per rail | 2.5% (1.5% partition, 1.0% top, DR-10) | part 0.354%, top 0.801%, sum 1.156% | part 0.330%, top 0.823%, sum 1.152% |
| SLVT share | at most 28% of cells | part 4.05%, top 7.35%, block 4.71% | part 5.03%, top 7.65%, block 5.51% |
| outline | part 141.696 x 114.48 um, top 1,218.672 x 144.72 um | held | held ([frozen] 4 of 4 at both levels) |
| output throughput | 230 Gb/s | 230.42 Gb/s | 230.42 Gb/s |
| head advance to first beat | at most 8 cycles | 5 | 5 |
| cells | about 183,000 and 32 SRAMs | 19,663 a partition, 49,973 top, 207,277 in all with the top's taps | 21,505 a partition, 49,055 top, 221,095 in all |
| short-edge gaps on M1 to M3, whole die (`doc/flow.rst`, section 13.6) | none under the kit's rules S.1 to S.5 | none at either level | none at either level |
| power at TT, workload | for information | part 28.0 mW, top 230.6 mW | part 28.7 mW, top 236.6 mW |

The final revision's partition is 1,394 cells (+8.6%) larger at synthesis
and its clock tree a level deeper in places. The top's power is almost all
the partitions'.

The base top's worst setup path at SS runs from `u_part0`'s credit output
to the port `gc0_crd[0]`, under its port budget (+56.1 ps, whole run); the
final's from the port `ras_rdy` to `u_merge.drn_stop[2]` (+98.0 ps). The final partition's DR-8 check passes with
the east channel's mouth at its capacity (10 of 10 tracks in the gcell row
that the top edge of `u_b1_hi` cuts; `doc/flow.rst`, stage 4).

The top's 49,973 placed cells (base) are 10,576 taps, 17,254 cells of logic,
8,501 hold cells, 9,861 repeaters, 2,649 port buffers and 1,132 clock-tree
cells; the final top's 49,055 are 10,576 taps, 17,287 logic, 7,631 hold
cells, 9,977 repeaters, 2,647 port buffers and 937 clock-tree cells (`make
top-cells`).

## Changes in release 1.6

Release 1.6 mends a layout fault of release 1.5 that neither sign-off's drc
nor release 1.5's short-edge gap check failed (`doc/design_review.rst`,
section 9), and lays out both revisions anew at both levels from release
1.5's RTL.

| fault | mend | check, failing on release 1.5's layouts |
|---|---|---|
| M3 wires 21 nm from the 34 nm ends of the power grid's 90 x 34 nm M3 via pads, where the kit's rule S.2 asks 25 nm: 1,030 (base) and 1,075 (final) in a partition, 10,088 and 10,454 in the tops; the technology LEF takes only an edge under 25 nm as a line end, and spaced these by 18 nm | every stage reads a run-time copy of the technology LEF whose M3 has a second end-of-line rule, 25 nm from any edge for every edge under 37 nm and 31 nm between two such edges, so the router spaces its wires from the pad ends (`doc/flow.rst`, section 13.6) | `make part-gaps` and `make top-gaps`, held to every class of the kit's rules S.1 to S.5 |

The short-edge gap check of release 1.5 counted that class without failing
it, held a short edge against a 24 to 36 nm one to 25 nm where rule S.5
asks 31, and took a 24 nm edge as a line end where the rules take it with
the 24 to 36 nm edges. It now fails every class under its rule's figure,
with the rules' bounds, and `make gaps-test` has three bad cases that the
old check passed: mid to side at 21 nm, end to mid at 28 nm, and a 24 nm
edge 26 nm from a 30 nm one.

With the partitions laid out anew, the final top's setup repair at
placement removed `rst_n`'s port buffer, and sign-off's electrical check
failed the port. The top's placement now gives a buffer back to any input
port left without one, kept by `dont_touch` (`doc/flow.rst`, section 13.1).
In the next run the final top's whole sign-off failed the 60 ps clock slew
at TT (82.5 ps) at the 16 registers of one cluster at the north centre,
which the tree builder had left without a tree, so that the cluster's feed
buffer on the spine drove them across the die. Such a cluster now keeps its
root buffer under the feed (`doc/flow.rst`, section 13.2). Both runs are in
`runs/make-signoff-66322aa.rst`.

The partitions' figures are close to release 1.5's (setup at SS +54.1 and
+35.5 ps). The base top's setup margin at SS fell from +107.7 to +56.1 ps,
on the port path from `u_part0` to `gc0_crd[0]`, and the final top's rose
from +75.3 to +98.0 ps.

## Changes in release 1.5

Release 1.5 mends a layout fault of release 1.4's final top that sign-off's
drc did not show (`doc/design_review.rst`, section 8), and lays both tops
out anew. The RTL, the partitions' layouts and their sign-off are those of
release 1.4 (the same `final.def`, sha256 `887b5615...` base and
`7b569587...` final).

| fault | mend | check, failing on release 1.4's final top |
|---|---|---|
| the top's router ended an M3 wire (`net12566`) 14 nm from the M3 pad of a via stack of `u_part3`, 17 nm past the partition's north edge, at (572.481, 140.424) um, against the kit's 18 nm; the partition's abstract obstructed it only up to its outline | the abstract obstructs, as drawn, the metal past the outline above the supply rails: the via stacks on the rails of the north and south edges, M3 up to 17 nm and M5 up to 23 nm past (`doc/flow.rst`, section 11); the abstract check allows 0.05 um | `make top-gaps`, the short-edge gap check over the whole die (`doc/flow.rst`, section 13.6) |

The kit's deck, which sign-off's drc runs, drops every spacing marker on M1
to M3 that touches an edge of another length class, so a gap at a short
edge passes however small, and sign-off reads a die this large in windows.
`flow/common/gaps.drc` measures those gaps on the whole die, and `make
signoff` runs it on each level's GDS after each revision's ECO (`make
part-gaps`, `make top-gaps`). `signoff/pending` names the deck's blind spot
in a `tool:` row, with this check standing in. The top's hand-off abstract,
written by the same code, now also obstructs its own via stacks and strap
ends past its outline (`doc/integration.rst`).

With the new routing both tops' hold repair put fewer cells in (6,995 and
8,147 hold cells, against 7,899 and 8,198), and the final top's setup
margin at SS is +75.3 ps, where release 1.4's final top had +4.7 ps on a
port path padded by hold cells.

## Changes in release 1.4

Release 1.4 mends a fault that a run at the ports of pob_top found in both
revisions of release 1.3 (`doc/design_review.rst`, section 7), in the RTL of
both revisions, and lays both out anew from synthesis with release 1.3's
flow:

| fault | mend | test of the top bench, failing on release 1.3's RTL |
|---|---|---|
| a one-beat batch, stored and armed when its grant comes, is done in the grant's cycle and leaves the grant held; the partition's next batch of that seq (a repeated seq, or the same seq after the wrap) leaves before its turn, and the output stops | a batch that is done clears the held grant, also one that came in that cycle (project specification, section pob_drain) | `+test=seq_repeat`, its last part (alone: `+test=grant_once`) |

With the new netlist the final partition's timing-driven placement left the
east SRAM channel's mouth one track over capacity, which the DR-8 check
refuses. The final partition's global placement now also aims at routes, at
0.9 of capacity (`doc/flow.rst`, stage 4); the base's placement is
unchanged.

## Changes in release 1.3

Release 1.3 lays out both revisions anew with these changes to the clock
trees (project specification, section Clocking; the proposed frozen
outline, section Top clock):

| change | reason | record |
|---|---|---|
| partition tree: skew bound 40 ps and a leaf slew aim of 48 ps | the 10 ps bound lay below what the tree builder keeps back for legalizing and routing, and the leaves aimed at 37.5 ps, so the tree was deeper than it needed | `runs/part-clock-insertion.rst` |
| partition: the SRAM clock buffers get a driver of their own, and a gate whose registers span more than 45 um is copied | the final's latest flop shared a BUFx4 with the four SRAM buffers, and the builder puts a BUFx24 behind a wide gate | same |
| the top's buffers, gates and delay stages are SLVT | RVT stages scale 1.94 times from FF to SS against the partitions' SLVT 1.57, so release 1.2's final top came 30 to 50 ps early at FF | `runs/top-clock-slvt.rst` |
| delay stages stand ahead of each cluster's feed buffer, and both balances step by the median stage delay | a stage in front of a cluster's loads drives the whole cluster and added far more than the ECO's plan took | same |
| the balance's window is the partitions' flops | the views' shortest clock tree path ends at an SRAM clock pin, about 70 ps ahead of the earliest flop | same |
| a repeater on each of the spine's two 259 um root runs | each run took 76 ps of wire at SS | same |
| the ECO's balance holds every register under 440 ps at SS | the 450 ps budget to any register | same |
| the final moves no register off its leaf clock buffer | release 1.2's move broke the 60 ps clock slew at TT on the SLVT tree | same |
| flat timing holds each partition's insertion from its clock pin to 200 ps | the budget was read only by `make part-classes` after a run | same |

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

| level | verdict (`make signoff` on `66322aa`) | whole run |
|---|---|---|
| pob_part-base | **SIGNOFF PASS**, 28 checks with the lock | `signoff run -j 7 --record signoff/pob_part.toml` |
| pob_part-final | **SIGNOFF PASS**, 29 checks with the lock and frozen | `signoff run -j 7 --record signoff/pob_part.toml -D variant=final` |
| pob_top-base | **SIGNOFF PASS**, 29 checks with the lock, drc on 366 of the die's 1,830 windows | `signoff run -j 7 --record signoff/pob_top.toml` |
| pob_top-final | **SIGNOFF PASS**, 30 checks with the lock and frozen, drc on 366 of the die's 1,830 windows | `signoff run -j 7 --record signoff/pob_top.toml -D variant=final` |

The run passed all 30 of its steps: both levels' whole runs and short-edge
gap checks, flat timing in both modes, block figures, the chain flush, the
reset runs and the four-state runs of both revisions. Report excerpts of the whole runs, of
flat timing and of the base's stages are in `doc/reports/pob_part` and
`doc/reports/pob_top` (`*_final.txt` for the final revision; `*_eco1.txt` are
release 1.1's).

### Closed

| item | evidence |
|---|---|
| Project specification with floorplan, clocking, units, budgets, reset and the final revision | `doc/specification.rst` |
| Interface: every port and register of pob_top, and the cases where requests meet | `doc/interface.rst` |
| Review table: design review, second review, mutant survivors, the cut-through change's model findings and its independent review, the reset fix's review, the faults seen at the ports of releases 1.1 and 1.3 | `doc/design_review.rst` |
| Transaction model, both revisions | `python3 model/run_tests.py`: 29 passed; every test fails on its deliberately broken model (`--mutants`, 28 of 28) |
| Protocol models, base and cut-through | `make model`: 16 runs as expected, the longest 160 s (not rerun after release 1.1) |
| RTL, final revision | `eco/cut_through.patch`, applied by `make rtl-final`; 17,656 cells of the partition at synthesis (16,262 in the base; `make signoff` on `66322aa`) |
| Reset | both revisions meet every reset run in both simulators (`make reset-tests reset-faults REV=base` and `REV=final`, in CI and in `make signoff`) |
| Benches, coverage and mutants | passed in the whole runs of both partitions and both tops; the final top's survivor 102 gets a bench case and 108 a proof (`doc/design_review.rst`, section Mutant survivors) |
| Four-state runs | `make four-state REV=base` and `REV=final` (in `make signoff`); `make four-state-broken` fails on copies without a reset |
| Synchronisers | every synchroniser is a `pob_sync` instance; the flow stops unless it finds four, and `make top-sync-wrappers` sees it stop on four bad copies |
| Clock spread and insertion | every budget met flat in both revisions (`runs/top-clock-slvt.rst`, `runs/part-clock-insertion.rst`); flat timing misses release 1.2's final partition at 228.1 ps from pin to flop |
| Partition abstract, top grid, correlation | `runs/part_abstract_open.rst`, `runs/top_ir_straps.rst`, `runs/top_correlation.rst` |
| Scan chains | `make scan-flush`, both revisions (`doc/scan.rst`) |
| CI time | 8 to 12 minutes in clean-clone runs (section Tests), at the aim |
| Release 1.6 | `make signoff` on `66322aa`: SIGNOFF PASS at all four names and every step passed in one run (`runs/make-signoff-66322aa.rst`) |
| Layout fault LF-1 (an M3 gap of 14 nm at `u_part3`'s edge in release 1.4's final top) | mended in the partition's abstract; `make top-gaps` fails on release 1.4's final top at that place and passes on both tops of releases 1.5 and 1.6 (`doc/design_review.rst`, section 8) |
| Layout fault LF-2 (M3 wires 21 nm from the power grid's 34 nm via pad ends at both levels of release 1.5) | mended in the router's technology rules; `make part-gaps` and `make top-gaps` fail on release 1.5's four layouts with those gaps and pass on release 1.6's (`doc/design_review.rst`, section 9) |
| Short-edge gaps on M1 to M3 | the router follows the kit's rule S.2 on M3 (a run-time technology LEF); `make part-gaps` and `make top-gaps` hold every class of the kit's rules S.1 to S.5 on the whole die in `make signoff`, none found at any level; `make gaps-test` (CI) fails each of ten bad cases, and passes a good one whose gaps all stand at the least legal width (`doc/flow.rst`, section 13.6) |
| Hand-off views of release 1.6 | `make handoff-all` after the run, in the same build folder: 34 views for each revision in `build/handoff/`, the top abstract check PASS in both; their manifests name `66322aa` with uncommitted changes, which are the report excerpts and pictures that the run and the figure commands wrote into `doc/` (`doc/integration.rst`) |
| SRAM power | the locked limits add 2.5 mW to each SRAM's Liberty power on the workload (2.58 mW), so sign-off counts about 5.1 mW an SRAM, 20.3 mW a partition, where the specification's estimate is 2.5 mW; the limit is kept, and the power and IR-drop figures above are conservative by about 10 mW a partition (project specification, section Power and IR drop) |

### Open

| item | state |
|---|---|
| Mutant survivors | part 16 proved equivalent by the formal tool (`make mutant-proofs`); top 3 caught in the partition by the full-table case, which the partition's sign-off list runs as `+test=review,full_table`, while no top run can show it; for top 23 and 100 the formal tool proves that no allocation finds `nf` empty, in the partition's ingress, write stage, credit manager and the mutant's allocator, under two rules of the table and the drain that stay in words (`make mutant-proofs`); the rules, the data independence of block numbers and so equivalence at the ports rest on words and the invariant checks (spare and lost-block), since no bench test can tell them from the design and a miter would need a map between the copies' block numbers; the final top's 108 is proved equivalent at the drain under two write-stage rules that the drain's assertions check; the equivalence checker decides none of them (`tests/misses.txt`, `mutant_eq`; `doc/design_review.rst`, section Mutant survivors) |
| Sign-off's drc on M1 to M3 (`tool:` row in `signoff/pending`) | the kit's deck that sign-off's drc runs drops every M1 to M3 spacing marker that touches an edge of another length class, and sign-off reads this die in 366 of its 1,830 windows; `signoff run --only drc --seed 1` passed release 1.4's final top with its 14 nm gap, and sign-off 1.6d's drc (`--only drc`) passed release 1.5's base partition with about 480 of its 1,030 M3 gaps of 21 nm (rule S.2) inside the 36 windows that it read. `make part-gaps` and `make top-gaps` stand in for those gaps on the whole die. Other layers' rules are judged by sign-off in its windows alone, and the router runs M3 by a rule stricter than the technology LEF's, which a chip router beside the block would need too (`doc/integration.rst`) |
| Bench figure rule | the bench counts a next batch as stored when its EOB beat (or, in the final, its first beat) entered 10 cycles before the old head's EOB (`LEAD`), where section Figures of the project specification says 3 for the base; with 3 the base's workload reads `handoff_cycles` 7 over 318 handoffs and the final's 5, both within 8 (simulator, `+test=workload`, outside CI) |

## Building

    make signoff          # every revision and level from empty folders: layouts with their ECOs,
                          # whole sign-off runs, short-edge gaps, flat timing, block figures, chain flush,
                          # four-state runs
    make signoff SIGNOFF_VARIANTS=base   # one revision; the layouts it starts from are built too
    make handoff-all      # after make signoff: database, GDS, LEF, Liberty, netlist, SPEF and SDC of
                          # both levels and every revision, into build/handoff/
    make model            # the protocol models (outside CI)
    make reset-tests reset-faults REV=final  # the reset runs of the top bench (REV=base or final)

`make signoff` runs `SIGNOFF_JOBS` steps side by side, with `SIGNOFF_CORES`
cores for each sign-off run and `THREADS` for the layout. With
`SIGNOFF_JOBS=2 SIGNOFF_CORES=7 THREADS=8` it took 1 h 41 min on 15 cores for
base and final, alone on the machine; the two tops' whole runs, side by
side, took most of it, mostly their drc. Each top's whole run holds up to
16 GB: three at once on 47 GB were stopped by the machine's out-of-memory
killer. `THREADS` enters the stages' keys, so every later make in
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
Verilator and Yosys (chain flush) and klayout (short-edge gap check). Only `SIGNOFF PASS` is signed off. CI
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
revision's partition bench and reset runs, the four-state runs, the
block-figures test and the short-edge gap check's cases. The flow lane synthesizes the top beside the partition's
placement, then runs the placed partition's checks, the synchroniser search
and both early runs side by side, one thread each (`THREADS` is pinned). The
fourth lane runs the base revision's reset runs. A step whose input step
failed fails without running. A failing step passes the run only if
`tests/misses.txt` lists it with its reason, and it is still counted as
failed. CI builds the partition through placement only. The routed
partition, the top's layout, the whole sign-off of both levels and the final
revision's top bench are left to `make signoff`.

A clean-clone run of `.ci/run` on commit `66322aa`, with an empty HOME, took
493 s (8 min) and passed 24 of 24 steps; the top's testbench run took 467 s
of it. Later commits change documents, run records and the reason text of
the pending row only.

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
| `gaps_test` | `make gaps-test`: the short-edge gap check on generated cases, the good one passing and each bad one failing with its class |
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
