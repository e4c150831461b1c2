source flow/pob_part/setup.tcl
source flow/common/stage.tcl

set corner $::env(POB_CORNER)
pob_read_lefs
pob_read_corner $corner
read_db $::DIR/place.odb
# without set_driving_cell, which would count into every arc of the view
set ::POB_VIEWS 1
read_sdc $::env(POB_SDC)
pob_wires $::LVL(sig_layers) $::LVL(clk_layers)
estimate_parasitics -placement

file mkdir $::env(POB_VIEWS_DIR)
write_timing_model -library_name pob_part_$corner -cell_name pob_part $::env(POB_VIEWS_DIR)/pob_part_$corner.lib
