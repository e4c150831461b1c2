# Layout picture of a stage, in openroad (the router draws none and openroad can't
# read the router's .odb: the stage's DEF carries it).
#   POB_DEF    the DEF       POB_PNG  the picture
#   POB_EXTRA_LEF  more LEF (the partition's abstract, at the top)
# Run with QT_QPA_PLATFORM=offscreen.
source [file dirname [file normalize [info script]]]/env.tcl
foreach lef [pob_lefs] { read_lef $lef }
if {[info exists ::env(POB_EXTRA_LEF)]} { foreach lef $::env(POB_EXTRA_LEF) { read_lef $lef } }
read_def $::env(POB_DEF)
# Supply wires would hide the cells: show instances, pins and signal nets.
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(POB_PNG)
