source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 5_1_grt.odb
set_propagated_clock [all_clocks]
set_route_layers
estimate_parasitics -global_routing

# ELECTRICAL
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_repair_design.congestion.rpt

# SETUP AND HOLD
# Both corners are loaded, so each move is judged at the slow and the fast one. Sizing only:
# new buffers here came as chains that made the worst path 0.9 ns slower.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_repair.congestion.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_2_repair
report_routed 5_2_repair
