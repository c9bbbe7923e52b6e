# ============================================================================
# bodrum_shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name hclk     -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core hclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode holds every flop on its scan input.
set_case_analysis 1 [get_ports scan_enable]
# Shift mode opens every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and exceptions
# ----------------------------------------------------------------------------

source constraints/bodrum_ports.sdc
