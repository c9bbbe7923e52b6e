# ============================================================================
# sector_func.sdc : sector partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and test bypasses off.
set_case_analysis 0 [get_ports scan_enable]
# Functional mode holds scan shift and test bypasses off.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/sector_ports.sdc

# Scan ports carry no function here but stay timed like the data ports.
set_input_delay  {*}$clock_edge -max 4.5 [get_ports scan_in*]
set_input_delay  {*}$clock_edge -min 0.1 [get_ports scan_in*]
set_output_delay {*}$clock_edge -max [expr {$period - 2.0}] [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0.0 [get_ports scan_out*]
