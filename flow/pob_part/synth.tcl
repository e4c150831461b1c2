# Stage 1, partition: pob_part alone, at SS (block implementation
# specification, Targets; architecture, Clocks/reset/scan/Vt).
set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
set ::SYN(top) pob_part
set ::SYN(blackbox) {}
source $here/../common/synth.tcl
