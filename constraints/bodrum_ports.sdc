# ============================================================================
# bodrum_ports.sdc : top-level port budgets and exceptions, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

# The hand-off views are written without drivers, because write_timing_model
# would count the drivers into every arc of the view.
if {![info exists ::bodrum_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no
# cell. This limit holds those pins instead, with every other net.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk_core]
set core_period [get_property [get_clocks clk_core] period]

# Map input, west edge
set_input_delay  {*}$core_edge -max 5.0 [get_ports {map_data* map_valid map_bcid*}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {map_data* map_valid map_bcid*}]

# Results, east edge
set_output_delay {*}$core_edge -max 5.6 [get_ports {result_word* result_bcid* result_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {result_word* result_bcid* result_valid}]

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------

set fabric_edge   [at_mean_arrival hclk]
set fabric_period [get_property [get_clocks hclk] period]

# AHB-Lite inputs, north edge
# hresetn is released synchronously to hclk by the AHB system, so its
# release is timed like the bus (recovery and removal where it clears).
set_input_delay  {*}$fabric_edge -max 11.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay  {*}$fabric_edge -min 0.0  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]

# AHB-Lite outputs
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric_edge -min 0.0  [get_ports {hrdata* hreadyout hresp}]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The tester takes a fifth of the chain clock's period on each side. Chain
# 19 is the hclk chain, every other chain runs on clk_core.
set test_share 0.2
set core_scan_in   [get_ports {scan_in[*]}]
set core_scan_out  [get_ports {scan_out[*]}]
set fabric_scan_in  [get_ports {scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[19]}]
set core_scan_in  [lsearch -all -inline -not -exact $core_scan_in  $fabric_scan_in]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out $fabric_scan_out]

set_input_delay  {*}$core_edge   -max [expr {$test_share * $core_period}]   $core_scan_in
set_input_delay  {*}$core_edge   -min 0.0                                   $core_scan_in
set_output_delay {*}$core_edge   -max [expr {$test_share * $core_period}]   $core_scan_out
set_output_delay {*}$core_edge   -min 0.0                                   $core_scan_out
set_input_delay  {*}$fabric_edge -max [expr {$test_share * $fabric_period}] $fabric_scan_in
set_input_delay  {*}$fabric_edge -min 0.0                                   $fabric_scan_in
set_output_delay {*}$fabric_edge -max [expr {$test_share * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0.0                                   $fabric_scan_out

# Scan enable and test mode, held by case analysis in both modes
set_input_delay  {*}$core_edge   -max [expr {$test_share * $core_period}]   [get_ports {scan_enable test_mode}]
set_input_delay  {*}$core_edge   -min 0.0                                   [get_ports {scan_enable test_mode}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous to both clocks. It reaches the clears of the
# core reset synchronizer, the synchronizer into the fabric domain and, in
# test mode, the distributed core reset. One core period bounds it.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizers take an asynchronous reset at any time, so no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# Every path between the clocks passes the AHB crossing: toggles and reset
# clears into synchronizers, and address, data and read data held stable
# beside them. One core period bounds each path, so that the held bits
# settle before their toggle leaves its synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold between asynchronous clocks is taken by the synchronizers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
