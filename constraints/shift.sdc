# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# Every flop shifts, and the reset synchronizers and clock gates are bypassed.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Resets are held inactive so that the raw reset ports reach no flop during shift.
set_case_analysis 1 [get_ports rst_core_n]
# Same for the register port reset.
set_case_analysis 1 [get_ports rst_reg_n]

source constraints/block.sdc
