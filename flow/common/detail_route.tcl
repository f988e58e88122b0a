source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 5_3_antenna.odb
set_propagated_clock [all_clocks]
set_route_layers

# DETAILED ROUTE
set route_args [list -output_drc $build/reports/5_4_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# What the diodes at global routing left is repaired on the final wires, five rounds at most,
# with some margin, since one net stayed over the limit after three plain rounds.
set rounds 0
set antennas [antenna_nets]
while {$antennas && $rounds < 5} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    set antennas [antenna_nets]
    incr rounds
}
global_connect

save_stage 5_4_route

# Placement parasitics here only; the next stage extracts.
estimate_parasitics -placement
report_routed 5_4_route [list router_violations $violations antenna_nets $antennas antenna_rounds $rounds]
