source [file dirname [file normalize [info script]]]/env.tcl
foreach lef [pob_lefs] { read_lef $lef }
if {[info exists ::env(POB_EXTRA_LEF)]} { foreach lef $::env(POB_EXTRA_LEF) { read_lef $lef } }
# The picture is drawn from the stage's DEF, because OpenROAD cannot read the
# router's database.
read_def $::env(POB_DEF)
# cells, pins and signal nets only
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(POB_PNG)
