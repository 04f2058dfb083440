# =============================================================================
# block.sdc : ports, crossings and limits for every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock uncertainty and derates
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Design limits
# -----------------------------------------------------------------------------
set_max_transition 1.2 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
set_max_fanout     8   [current_design]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# -----------------------------------------------------------------------------
# Deframer link (clk_core, west)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 3.9 [get_ports {dfr_valid dfr_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {dfr_valid dfr_data[*]}]
set_output_delay {*}$core_clock -max 4.3 [get_ports dfr_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dfr_ready]

# -----------------------------------------------------------------------------
# Reference phase (clk_core, west)
# -----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 3.5 [get_ports {ref_phase[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {ref_phase[*]}]
set_output_delay {*}$core_clock -max 4.3 [get_ports {ref_slot[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ref_slot[*]}]

# -----------------------------------------------------------------------------
# Frequency words (clk_core, east)
# -----------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 4.3 [get_ports {fw_valid fw_client[*] fw_word[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {fw_valid fw_client[*] fw_word[*]}]

# -----------------------------------------------------------------------------
# Register port (clk_reg, south)
# -----------------------------------------------------------------------------
set_input_delay  {*}$reg_clock -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_clock -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock -max 8.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# -----------------------------------------------------------------------------
# Test ports (south)
# -----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg. The tester takes
# half of each period on either side of the block. Scan enable and test mode
# are held by case analysis in every mode and get no delay.
set core_half [expr {[get_property [get_clocks clk_core] period] / 2}]
set reg_half  [expr {[get_property [get_clocks clk_reg] period] / 2}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max $core_half $core_scan_in
set_input_delay  {*}$core_clock -min 0.0        $core_scan_in
set_output_delay {*}$core_clock -max $core_half $core_scan_out
set_output_delay {*}$core_clock -min 0.0        $core_scan_out

set_input_delay  {*}$reg_clock  -max $reg_half  [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_clock  -min 0.0        [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock  -max $reg_half  [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock  -min 0.0        [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous to every clock and, outside test, reach only
# their reset synchronizers. Every asynchronous path is bounded by one
# functional core period, in every mode.
set crossing_bound 8.695

# Core reset port, asynchronous to both clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Core reset release, retimed by its synchronizer
set_false_path -hold -from [get_ports rst_core_n]
# Register port reset, asynchronous to both clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_reg_n]
# Register port reset release, retimed by its synchronizer
set_false_path -hold -from [get_ports rst_reg_n]

# -----------------------------------------------------------------------------
# Register bridge crossings
# -----------------------------------------------------------------------------
# Every crossing is bounded by one core period without clock latency, so that
# the synchronizer or the qualifying level sees settled data. Hold has no
# meaning between the two asynchronous clocks.
set request_level  [get_cells {u_bridge.request_level*}]
set request_words  [get_cells {u_bridge.request_write* u_bridge.request_address* u_bridge.request_data*}]
set ack_level      [get_cells {u_bridge.acknowledge_level*}]
set response_words [get_cells {u_bridge.response_error* u_bridge.response_data*}]
set core_status    [get_cells {u_bridge.core_running*}]

# Request level into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request_level -to [get_clocks clk_core]
# Request level, asynchronous to the core clock
set_false_path -hold -from $request_level -to [get_clocks clk_core]

# Address, data and write flag, held while the request level is high
set_max_delay $crossing_bound -ignore_clock_latency -from $request_words -to [get_clocks clk_core]
# Request words, sampled only after the synchronized request level
set_false_path -hold -from $request_words -to [get_clocks clk_core]

# Acknowledge level into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_level -to [get_clocks clk_reg]
# Acknowledge level, asynchronous to the register port clock
set_false_path -hold -from $ack_level -to [get_clocks clk_reg]

# Read data and error, held while the acknowledge level is high
set_max_delay $crossing_bound -ignore_clock_latency -from $response_words -to [get_clocks clk_reg]
# Response words, sampled only after the synchronized acknowledge level
set_false_path -hold -from $response_words -to [get_clocks clk_reg]

# Core reset status into its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $core_status -to [get_clocks clk_reg]
# Core reset status, asynchronous to the register port clock
set_false_path -hold -from $core_status -to [get_clocks clk_reg]
