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

`REV` picks the revision: `base` (the default) or `final`. The runs read
`designs/pob_top-REV.json` and pass `+rev=final` for the final revision, as
its bench list does, and the make target first applies the cut-through
patch. Logs go to `build/reset/REV/`.

    make reset-tests REV=final
    make reset-faults REV=final

| group | runs | base | final |
|---|---|---|---|
| pass | `reset_first`, `reset_min`, `reset_read` | pass | pass |
| faults | `reset_core`, `reset_reg`, `reset_ports` | pass | pass |

The fault group holds a reset of each domain alone (`reset_core`,
`reset_reg`) and the ports from the first reset edge (`reset_ports`).
`reset_read` steps `rst_n`'s fall across a read of `ID` or
`CFG_RSV[p]`, at 40 phases from the request's first `reg_clk` edge, and
holds every acknowledge to the value at its access.
