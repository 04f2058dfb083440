# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_reg  -period 20.0  [get_ports clk_reg]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates work normally outside test.
set_case_analysis 0 [get_ports test_mode]

source constraints/block.sdc
