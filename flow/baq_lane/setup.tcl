# LEVEL
set design baq_lane
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist}
set blocks {}

# SYNTHESIS
set synth_keep {baq_range_lift baq_tile_buffer baq_azimuth_lift baq_subband_stats baq_bitplane_coder
    baq_tile_control baq_ring_node}
set synth_blackbox {}

# FLOORPLAN
set utilization 0.54
set core_side 1473.12           ;# um, fixed at RTL freeze (runs/lane-area.rst)
set core_margin 7.56            ;# two rows
set macro_halo 2.0
set pin_clearance 7.56          ;# two rows in front of a bank's pins
set capture_depth 18.9          ;# five rows of read capture registers
set pin_layer Metal3
set pin_pitch 4.0

# PLACEMENT
set place_density 0.62
set signal_layers Metal2-Metal5
# Chains 0 to 2 on clk and chain 3 on ring_clk, between the lane's scan ports.
set scan_chains {
    {clk scan_in[0] scan_out[0]}
    {clk scan_in[1] scan_out[1]}
    {clk scan_in[2] scan_out[2]}
    {ring_clk scan_in[3] scan_out[3]}
}
# The lockup latch of a ring_clk chain stands beside its last flop, the others at their port.
set lockup_beside_flop {ring_clk}

# REPAIR
# The sign-off's slew bar lies at 80% of the library's limit, so a 20% margin left the routed
# lane 3 ps over it at one bank input; 25% leaves room for the extraction's difference.
set slew_margin 25
set cap_margin 20
# Placement and clock-tree repair aim 0.30 ns past zero: the routed, extracted lane read up to
# 0.6 ns worse than the placed one (lane-route-5), and 0.05 ns left it 0.30 ns short.
set setup_margin 0.30
set hold_margin 0.05
# The accumulate path's data delay read 5.5% longer from extracted wires than from the
# placement estimate, and lost a further 0.26 ns between the tree and the routed database
# (lane-route-7): repair on estimated wires adds 5% to late data delays.
set estimate_derate 1.05
# On routed wires repair only resizes, so the routed ECO aims further past zero.
set eco_setup_margin 0.10

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 100
# Clock gates that take their clock earlier than the tree gives it, by the lead in ns (later, for
# a negative lead). The subband statistics' sum, accumulate and update stages run one after the
# other; routed and extracted in lane-route-7, with the sum gate 0.45 ns early, the paths into
# the sum registers had 0.596 ns of slack, sum to accumulators 0.058, accumulators to the update
# registers -0.043, and update registers onwards 0.530. The sum gate takes 0.15 ns more lead and
# the update gate 0.15 ns of delay, so that the slack moves towards the stages that miss.
set early_gates {u_subband_stats/u_sum_gate.u_icg 0.60 u_subband_stats/u_update_gate.u_icg -0.15}
