# the port delays count from the register nearest the corner's mean clock
# arrival, so each mode and corner takes a session and a file of its own.
source [file dirname [file normalize [info script]]]/../common/env.tcl
set_thread_count $::POB(threads)

set corner $::env(POB_CORNER)
foreach lib [concat [pob_libs $corner] [pob_env POB_EXTRA_LIBS {}]] { read_liberty $lib }
read_db $::env(POB_DB)
read_spef $::env(POB_SPEF)

# as sign-off reads it, SIGNOFF_MODE from the environment
set ::clock_tree_built 1
read_sdc $::env(POB_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(POB_OUT)
