# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MISSION MODE
# The flow sets flow_shift_paths to time the scan paths together with the mission paths, so
# that hold repair covers them too. Sign-off reads this file without it.
if {![info exists ::flow_shift_paths]} {
    # Scan shift is off in mission mode.
    set_case_analysis 0 [get_ports scan_en]
}
# The reset synchronizers are in use in mission mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE PORT BUDGETS
# Every lane port is registered at both ends, so a port path is one register, the wire and
# one register. The budgets were rebudgeted once from flat timing (flat-8, lane-route-10 in
# top-route-15), each between the worst measured need of the top and of the lane, with the
# spare split evenly:
#   group           top needs   lane needs   spare    budget outside the lane
#   fe_*            2.71 ns     1.68 ns      2.56 ns  (6.94 + 2.71 - 1.68) / 2 = 3.99, so 4.0 ns
#   bg_*, cs_credit 2.08 ns     1.58 ns      3.28 ns  3.72, so 3.7 ns
#   cs_*, vr_*      1.72 ns     0.97 ns      4.25 ns  3.85, so 3.8 ns
#   ring            2.93 ns     1.21 ns      35.7 ns  20.8, so 20.0 ns each way
# The first budgets (4.4 ns on every core port, 16 ns on the ring) had assumed 1.84 ns for the
# top and 1.4 ns for the lane. Hold keeps a budget of 0 ns, since the flat run's worst hold
# through a lane port is +0.10 ns at the fast corner.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SAMPLES
set sample_inputs [get_ports {fe_data[*] fe_valid fe_tile_start}]
set_input_delay {*}$core -max 4.0 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

# BUDGET AND CREDITS
set budget_inputs [get_ports {bg_words[*] bg_skip bg_valid cs_credit}]
set_input_delay {*}$core -max 3.7 $budget_inputs
set_input_delay {*}$core -min 0.0 $budget_inputs

# CODED STREAM AND DEMAND
set core_outputs [get_ports {cs_data[*] cs_valid cs_last vr_data[*] vr_valid}]
set_output_delay {*}$core -max 3.8 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# RING
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN AND TEST
set core_test [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 2.15 $core_test
set_input_delay {*}$core -min 0.0 $core_test
set_input_delay {*}$ring -max 12.0 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$core -max 2.15 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$ring -max 12.0 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]

# FLOW ONLY
if {[info exists ::flow_shift_paths]} {
    # With scan_en live and the mission clocks, its wires into the ring flops would be timed
    # against the core clock. Those paths are timed in shift mode, where both clocks are the
    # tester's 40 ns.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    # Its setup is a shift-mode check too, at the tester's 40 ns, which five core periods stand
    # for here.
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    # Hold stays at the launching edge.
    set_multicycle_path 4 -hold -from [get_ports scan_en]
}

# RESETS
# rst_n is asserted asynchronously and released through the core reset synchronizer, so only
# its wire to the synchronizer is bounded, to one core period, and it has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released through the ring reset synchronizer and is bounded the same way.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# CONFIGURATION TRANSFER, RING TO CORE
set config_request [get_pins {*u_config_transfer*u_request_sync*stage1_q*/D}]
set config_data [get_cells {*u_config_transfer*source_data_q*}]
set config_ack [get_pins {*u_config_transfer*u_ack_sync*stage1_q*/D}]
# The request toggle enters a two-flop synchronizer. A bound of 7.142 ns, one mission core
# period, leaves the synchronizer its settling time.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to $config_request
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks ring_clk] -to $config_request
# The source data register holds still from the request toggle until the acknowledge returns,
# and the core captures it two core cycles after the toggle at the earliest. The 7.142 ns bound
# keeps the data ahead of the synchronized request.
set_max_delay 7.142 -ignore_clock_latency -from $config_data -to [get_clocks clk]
# The captured word is stable for the whole capture window, so it has no hold requirement.
set_false_path -hold -from $config_data -to [get_clocks clk]
# The acknowledge toggle returns through a two-flop synchronizer in the ring domain.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to $config_ack
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks clk] -to $config_ack

# STATUS TRANSFER, CORE TO RING
set status_request [get_pins {*u_status_transfer*u_request_sync*stage1_q*/D}]
set status_data [get_cells {*u_status_transfer*source_data_q*}]
set status_ack [get_pins {*u_status_transfer*u_ack_sync*stage1_q*/D}]
# The request toggle enters a two-flop synchronizer in the ring domain.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to $status_request
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks clk] -to $status_request
# The status word holds still from the request toggle until the acknowledge returns, and the
# ring side captures it two ring cycles after the toggle at the earliest.
set_max_delay 7.142 -ignore_clock_latency -from $status_data -to [get_clocks ring_clk]
# The captured word is stable for the whole capture window, so it has no hold requirement.
set_false_path -hold -from $status_data -to [get_clocks ring_clk]
# The acknowledge toggle returns through a two-flop synchronizer in the core domain.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to $status_ack
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from [get_clocks ring_clk] -to $status_ack

# HANDSHAKE RESETS
# Either domain's reset clears both sides of the transfers, each side through a reset
# synchronizer of its own clock, so only the wire into the foreign synchronizer's asynchronous
# clear crosses.
set core_link_reset [get_pins {*u_core_link_reset*stage*_q*/RESET_B}]
set ring_link_reset [get_pins {*u_ring_link_reset*stage*_q*/RESET_B}]
# The ring reset reaches the core side's synchronizer. A bound of 7.142 ns keeps that wire short.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_link_reset
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to $core_link_reset
# The core reset reaches the ring side's synchronizer and is bounded the same way.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to $ring_link_reset
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to $ring_link_reset
