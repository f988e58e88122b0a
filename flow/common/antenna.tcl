source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 5_2_repair.odb
set_propagated_clock [all_clocks]
set_route_layers

# ANTENNAS
# Diodes on the global routes, with margin, since each round after detailed routing costs
# another pass of the router.
set before [antenna_nets]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
save_stage 5_3_antenna
report_routed 5_3_antenna [list antenna_nets_before $before antenna_nets [antenna_nets]]
