# Reset runs

`make reset-tests` and `make reset-faults` run the top bench's reset runs
(project specification, section Reset) through Verilator from a start of
zeros and through the simulator from X. `reset_min` also runs from three
random start states in Verilator (`+verilator+rand+reset+2`). Those three
runs are built without the RTL's assertions: the top's assertions are
disabled only while `rst` is 1, so a random start with `rst` at 0 fires
them on the first three `clk` edges, before the reset reaches the logic
(`pob_asg`, `pob_hoo`, `pob_merge`, `pob_top`). The simulator's own
random start shows the same. The bench's checks stay on in every run.

`REV` picks the revision: `base` (the default), `final` or `eco1`. The runs
read `designs/pob_top-REV.json` and pass `+rev=REV` for the later revisions,
as their bench lists do, and the make targets first apply the revision's
patches. Logs go to `build/reset/REV/`.

    make reset-tests REV=final
    make reset-faults REV=final

| group | runs | base | final | eco1 |
|---|---|---|---|---|
| pass | `reset_first`, `reset_min` | pass | pass | pass |
| faults | `reset_core`, `reset_reg`, `reset_ports` | fail, listed in `tests/misses.txt` | fail, listed in `tests/misses.txt` (`runs/reset-final.rst`) | pass |

Failures on the base and final revisions, the same check at the same cycle
in both:

    reset_core:  BENCH FAIL: general credit to cluster 0 while CTRL.en is 0 (cycle 693)
    reset_reg:   BENCH FAIL: reg_ack rose with reg_req low (cycle 678)
    reset_ports: BENCH FAIL: asg_rdy is 1 at reset edge 1 of the core (cycle 437)
