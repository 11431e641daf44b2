source flow/common.tcl
load_stage 2_3_scan
read_constraints
set_parasitics

# pins follow the first placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

save_stage 3_1_global_place
