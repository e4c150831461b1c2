# threads, pinned so that runs repeat
THREADS ?= 8
export POB_THREADS := $(THREADS)

# synthesis: $(SYNTH) LEVEL [BLACKBOX...], with POB_RTL, POB_SDC and POB_OUT set
SYNTH         := gatesyn tools/synth.tcl
SYNTH_FILES   := tools/synth.tcl tools/synth_counts.tcl
SYNTH_COUNTS  := tclsh tools/synth_counts.tcl
SYNTH_SUMMARY := grep -h -e FLOW-040

# place and route: $(PNR) -log LOG SCRIPT
PNR       := laypnr -threads $(THREADS) -no_splash -exit
PNR_FILES := tools/pnr_hooks.tcl

# pictures, from the DEF, because the router draws none
OPENROAD ?= openroad

# simulation in four states: $(SIM) -f FILES --top TB +PLUSARGS
SIM := poppy sim

# equivalence of a netlist with the RTL: see tools/equivalence.tcl
EQ       := tclsh tools/equivalence.tcl
EQ_FILES := tools/equivalence.tcl

# points at which one netlist differs from another, registers paired by
# name: see tools/netlist_diff.tcl
EQ_DIFF       := tclsh tools/netlist_diff.tcl
EQ_DIFF_FILES := tools/netlist_diff.tcl

# equivalence of a mutated copy of the RTL with the design, from the reset:
# see tools/mutant_equivalence.tcl
EQ_MUT       := tclsh tools/mutant_equivalence.tcl
EQ_MUT_FILES := tools/mutant_equivalence.tcl

# commands that come with the machine, which CI checks for
MACHINE_TOOLS := gatesyn laypnr poppy eqcheck
