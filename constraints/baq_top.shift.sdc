# CLOCKS
# Both clocks come from the tester at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT MODE
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins reach every register directly.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# The tester drives and samples every port 30% of the 40 ns period away from the edge.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {fe*_data[*] fe*_valid fe*_tile_start dl_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] rst_n}]
set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {dl_data[*] dl_valid scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[3] ring_rst_n}]
set_input_delay {*}$ring -max 12.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[3]}]
set_output_delay {*}$ring -max 12.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# TOP NODE CONFIGURATION TRANSFER, RING TO CORE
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

# TOP NODE STATUS TRANSFER, CORE TO RING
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
