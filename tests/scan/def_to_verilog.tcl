# read from the DEF, because openroad cannot open the router's .odb
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef/fakeram_256x128.lef
read_lef $::env(POB_PART_LEF)
read_def $::env(POB_DEF)
write_verilog $::env(POB_V)
