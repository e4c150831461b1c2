# Abstract check cases

Two hand-written abstracts of a 10.368 x 8.64 um block with one M5 pin on
the north edge and one M4 pin on the east edge. `open.lef` must pass
`flow/common/check_abstract.tcl`. `covered.lef` differs in two lines: its M4
obstruction runs over the east pin, and its M5 obstruction stands 0.023 um
past the south edge, so the check must fail on both. `make
part-abstract-test` runs the two cases.
