# =============================================================================
# flow.sdc : test inputs left free for the implementation flow
# =============================================================================

# Read after func.sdc. Scan enable and test mode are released so that the
# shift paths are repaired for hold together with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both change only between tester cycles and reach flops of both clocks, so
# their paths are bounded by one functional core period without a hold check.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock 0.0 [get_ports {scan_en test_mode}]

# Quasi-static test controls, bounded like the resets
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Quasi-static test controls, set up well before the next capture or shift edge
set_false_path -hold -from [get_ports {scan_en test_mode}]
