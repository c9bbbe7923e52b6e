# ============================================================================
# sector_ports.sdc : sector partition port budgets, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The hand-off views are written without drivers, because write_timing_model
# would count the drivers into every arc of the view.
if {![info exists ::sector_abstract]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the sector's registers, so
# one set holds in all four placed contexts.
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk_core]
set period     [get_property [get_clocks clk_core] period]

# Map slice and reset
set_input_delay  {*}$clock_edge -max 4.5 [get_ports {map_in_* rst_n}]
set_input_delay  {*}$clock_edge -min 0.1 [get_ports {map_in_* rst_n}]

# Map and descriptor feedthroughs
# The far sector's bus enters 2.0 ns after the edge and must leave by 4.5 ns,
# which leaves 2.5 ns for the wire across the sector.
set_input_delay  {*}$clock_edge -max 2.0 [get_ports {map_thru_in* desc_thru_in*}]
set_input_delay  {*}$clock_edge -min 0.1 [get_ports {map_thru_in* desc_thru_in*}]
set_output_delay {*}$clock_edge -max [expr {$period - 4.5}] [get_ports {map_thru_out* desc_thru_out*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {map_thru_out* desc_thru_out*}]

# Descriptors
set_output_delay {*}$clock_edge -max [expr {$period - 2.0}] [get_ports {desc_valid* desc_data* desc_overflow*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {desc_valid* desc_data* desc_overflow*}]

# Halo
set_input_delay  {*}$clock_edge -max 4.5 [get_ports {halo_lo_in* halo_hi_in*}]
set_input_delay  {*}$clock_edge -min 0.1 [get_ports {halo_lo_in* halo_hi_in*}]
set_output_delay {*}$clock_edge -max [expr {$period - 1.5}] [get_ports {halo_lo_out* halo_hi_out*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {halo_lo_out* halo_hi_out*}]
