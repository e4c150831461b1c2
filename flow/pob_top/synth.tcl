# Stage 1, top: pob_top with pob_part as a black box; the partition's
# views stand in for it from the floorplan on.
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
set ::SYN(top) pob_top
set ::SYN(blackbox) {pob_part}
source $here/../common/synth.tcl
