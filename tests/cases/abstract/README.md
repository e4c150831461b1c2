# Abstract check cases

Two hand-written abstracts of a 10.368 x 8.64 um block with one M5 pin on
the north edge and one M4 pin on the east edge. `open.lef` must pass
`flow/common/check_abstract.tcl`; its M5 obstruction includes a via pad of
the supply strap that stands 0.023 um past the south edge, as the drawn pads
of a partition's grid do. `covered.lef` differs in two places: its M4
obstruction runs over the east pin, and its M5 obstruction stands 0.2 um
past the south edge, beyond the 0.05 um that the check allows, so the check
must fail on both. `make part-abstract-test` runs the two cases.
