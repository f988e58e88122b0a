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
# On routed wires repair only resizes, and each rerouted net came out slower than judged, so the
# routed ECO aims further past zero.
set eco_setup_margin 0.10

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 100
# Clock gates that take their clock earlier than the tree gives it, by the lead in ns. The sum
# gate clocks the one-hot subband select, which starts the 16-way select and 27-bit accumulate of
# the sums of squares: 0.30 ns short after the ECO in lane-route-5, and 0.009 ns short with a
# 0.30 ns lead in lane-route-6. The paths into the select come from a decoder, with 4.6 ns of
# slack.
set early_gates {u_subband_stats/u_sum_gate.u_icg 0.45}
