# Writes the Verilog netlist of a placed or clocked top from its DEF
# (openroad, which cannot open the router's .odb), for the chain flush
# while the top has no final.v yet.
#   POB_DEF=build/pob_top/base/cts.def POB_PART_LEF=build/pob_part/base/pob_part.lef \
#   POB_V=OUT.v openroad -no_init -no_splash -exit -threads 4 tests/scan/def_to_verilog.tcl
# The kit's LEFs are read where they lie, as flow/common/env.tcl names them.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef/fakeram_256x128.lef
read_lef $::env(POB_PART_LEF)
read_def $::env(POB_DEF)
write_verilog $::env(POB_V)
