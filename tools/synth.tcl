# usage: gatesyn tools/synth.tcl LEVEL [BLACKBOX ...], with POB_RTL, POB_SDC and POB_OUT set
lassign $argv level
set blackboxes [lrange $argv 1 end]
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$level/setup.tcl

set out $::env(POB_OUT)
file mkdir $out
set_thread_count $::POB(threads)

# libraries at SS, RVT first and the SRAM last
foreach lib [pob_libs SS] { read_liberty $lib }
set_dont_use [pob_dont_use]
read_lef [pob_lefs]

# registers keep their names and polarity, because sign-off pairs them with
# the RTL by name and the equivalence check pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# one tie cell per constant output, so that the scan stitch can remove the
# tie on each scan_out port alone
set_tie_cells -per_port

set rtl_options [list -top $level]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
puts "rtl: $::env(POB_RTL)"
read_rtl {*}$rtl_options {*}$::env(POB_RTL)
# the constraints source the sign-off helper (at_mean_arrival)
read_sdc -read_dir /opt/signoff $::env(POB_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
