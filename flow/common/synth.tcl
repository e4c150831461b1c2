# Synthesis with gatesyn at SS, shared by both levels. A level's synth.tcl
# sets ::SYN(top), ::SYN(blackbox) and sources this file.
# Inputs come from make through the environment:
#   POB_RTL  the RTL files, in design.json's order (a sizing run swaps in a
#            copy of the package)
#   POB_SDC  the functional constraints
#   POB_OUT  the stage folder (synth.v, reports)
set out $::env(POB_OUT)
file mkdir $out

set_thread_count $::POB(threads)
# RVT first, then LVT and SLVT, all at SS; fakeram_256x128.lib last.
foreach lib [pob_libs SS] { read_liberty $lib }
set_dont_use [pob_dont_use]
# LEF gives the wires of the process and the cells' sizes for the estimate.
read_lef [pob_lefs]

# Registers stay as written: signoff's rtl check pairs them by name, and
# same polarity keeps every register storing its source's value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# A tie cell per constant output: scan_out is tied low in the RTL, and the
# stitch takes each port's own tie cell off (flow/common/scan.tcl).
set_tie_cells -per_port

set rtl_opts [list -top $::SYN(top)]
foreach bb $::SYN(blackbox) { lappend rtl_opts -blackbox $bb }
puts "rtl: $::env(POB_RTL)"
read_rtl {*}$rtl_opts {*}$::env(POB_RTL)
# The constraints may source signoff's helper (at_mean_arrival).
read_sdc -read_dir /opt/signoff $::env(POB_SDC)

synthesize
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
