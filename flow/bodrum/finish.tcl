# ============================================================================
# finish.tcl : top-level fill, final database and netlist
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/route_antenna_3.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set open [check_antennas -report_file $build_dir/reports/antenna_final.rpt]
puts "finish: $open antenna violations"
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The DEF and the netlist are written before any extraction, which would
# drop the router's patches.
close_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_masters $tap_master] $build_dir/final.v
puts "finish: [stage_time $start]"
