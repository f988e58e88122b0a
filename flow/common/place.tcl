source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/scan.tcl
open_stage 2_floorplan.odb

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $signal_layers -] 1] 0.15
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
stitch_chains $scan_chains
global_connect

# CHECKS
check_constraints
check_supplies 0
save_stage 3_1_place
report_stage 3_1_place
