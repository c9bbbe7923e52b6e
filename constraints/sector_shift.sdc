# ============================================================================
# sector_shift.sdc : sector partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode holds every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_enable]
# Shift mode bypasses the clock gates and reset paths for the tester.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source constraints/sector_ports.sdc

# Scan chains
# A fifth of the shift period each way is left inside the sector.
set_input_delay  {*}$clock_edge -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$clock_edge -min 0.1  [get_ports scan_in*]
set_output_delay {*}$clock_edge -max [expr {$period - 10.0}] [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0.0  [get_ports scan_out*]
