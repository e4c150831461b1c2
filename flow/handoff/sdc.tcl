# A level's constraints in one mode and at one corner, read as sign-off reads
# them (the routed database, the sign-off parasitics, the tree built, clocks
# propagated) and written back with every value resolved. The port delays
# count from the register nearest the corner's mean clock arrival, so each
# corner gets a file of its own.
source [file dirname [file normalize [info script]]]/../common/env.tcl
set_thread_count $::POB(threads)

set corner $::env(POB_CORNER)
foreach lib [concat [pob_libs $corner] [pob_env POB_EXTRA_LIBS {}]] { read_liberty $lib }
read_db $::env(POB_DB)
read_spef $::env(POB_SPEF)

# SIGNOFF_MODE comes in from make's environment
set ::clock_tree_built 1
read_sdc $::env(POB_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(POB_OUT)
