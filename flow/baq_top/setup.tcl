# LEVEL
set design baq_top
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {baq_lane}

# SYNTHESIS
set synth_keep {baq_input_stage baq_budget_dist baq_out_buffer baq_merger baq_downlink_stage baq_ring_node}
set synth_blackbox {baq_lane RM_IHPSG13_1P_256x48_c2_bm_bist}

# FLOORPLAN
set die_margin 20.0
set spine_width 540.0           ;# one output buffer bank with a routing lane on each side
set lane_channel 30.0
set keepout_side 400.0          ;# payload PLL at the north-east corner
set bank_clearance 10.0         ;# between a bank and the stream ports beside it
set macro_halo 2.0
set row_clearance 7.56          ;# two rows above and below every macro
set pin_pitch 4.0

# PLACEMENT
set place_density 0.55
set signal_layers Metal2-TopMetal1
# Each chain k runs on from the end of lane 3's chain k, through the top's own flops.
set scan_chains {
    {clk u_lane3/scan_out[0] scan_out[0]}
    {clk u_lane3/scan_out[1] scan_out[1]}
    {clk u_lane3/scan_out[2] scan_out[2]}
    {ring_clk u_lane3/scan_out[3] scan_out[3]}
}
# The lockup latch of a ring_clk chain stands beside its last flop, the others at their port.
set lockup_beside_flop {ring_clk}

# REPAIR
# The sign-off's slew bar lies at 80% of the library's limit. At 25% the lane pin at the end of
# a 1,000 um scan link came out of routing between 75% and 100% of the views' 0.25 ns limit,
# and the routed ECO's repair then buffered it blind to the new wires (0.54 ns, top-route-12),
# so the top repairs to 65% and the ECO finds nothing electrical to repair.
set slew_margin 35
set cap_margin 20
# Inputs that case analysis holds, which get buffers by name (repair.tcl).
set static_inputs {test_mode}
set setup_margin 0.05
# Flat with its lanes (flat-2), the top's fe3_data inputs were up to 0.028 ns short of hold at
# the fast corner, where the top alone met hold: hold repair aims 0.10 ns past zero.
set hold_margin 0.10
# As in the lane, repair on estimated wires adds 5% to late data delays: the budget
# distributor's division path came out of repair on placed wires 0.20 ns past zero and was
# routed and extracted with 0.006 ns (top-route-7).
set estimate_derate 1.05
# On routed wires repair only resizes, so the routed ECO aims further past zero.
set eco_setup_margin 0.10
# The routed ECO's repair_design put buf_1 repeaters on 300 to 560 um wires that it could not
# see, up to 1.17 ns of edge at a bank's A_DIN (top-route-21). With only those two barred, it
# took a dlygate4sd3_1 as its fanout buffer on the distributor's division path (top-route-22).
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set eco_reroute_bank_pins 1
# Each lane's scan outputs get a buf_4 at the pin in the routed ECO (route_eco.tcl). The same
# buffers put in at the repair stage (top-route-26) left detailed routing stuck for 25 minutes
# on 86 TopMetal1 spacing errors and shorts after its first antenna round.
set eco_block_outputs {scan_out*}

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 150
set trunk_spacing 700.0
set spine_sections 4
set dl_ready_lead 0.3
# The lockup latches' lead over the reference. At 0.4 ns sign-off read 0.517 ns of port skew at
# scan_lockup_1 on top-route-31 (limit 0.5); their scan outputs keep 1.22 ns of setup.
set lockup_lead 0.25
# The lane view's clock-tree path (2.158 ns slow) lies 0.18 ns past the mean of the lane's
# registers in flat timing (1.97 to 1.99 ns from its clock pin in both rebuilt earlier tops).
set lane_insertion_offset -0.18
