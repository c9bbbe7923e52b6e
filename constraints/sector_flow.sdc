# ============================================================================
# sector_flow.sdc : sector partition constraints for placement and repair
# ============================================================================

source constraints/sector_func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The flow times the test controls instead of holding them, so that the scan
# enable tree gets buffered and the shift paths get hold repair. Sign-off holds
# them per mode by case analysis.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$clock_edge -max 4.5 [get_ports {scan_enable test_mode}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {scan_enable test_mode}]
