# ============================================================================
# bodrum_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name hclk     -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core hclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports scan_enable]
# Functional mode keeps the reset synchronizer and the clock gates in use.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and exceptions
# ----------------------------------------------------------------------------

source constraints/bodrum_ports.sdc
