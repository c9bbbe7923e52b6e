# ============================================================================
# route_markers.tcl : top-level mending of the router's last markers
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/eco.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/route.odb
set_thread_count $route_threads
set reports $build_dir/reports

# Markers that the router left
# The cells beside each marker move away from it, and their nets and the
# marker's nets are routed again. Later passes are capped, because passes
# on a few stubborn markers took a minute each without mending them.
set route_options [list -output_drc $reports/route_markers_drc.rpt -droute_end_iter 20 -verbose 1]
set pins_before [net_pins]
global_route -start_incremental
set moved [move_marker_cells $reports/route_drc.rpt 4.0]
set_cell_padding
detailed_placement
clear_cell_padding
check_placement -verbose
set rerouted [destroy_marker_wires $reports/route_drc.rpt]
incr rerouted [destroy_changed_wires $pins_before [net_pins]]
global_route -end_incremental
puts "route markers: [llength $moved] cells moved, $rerouted nets of router markers routed again"
if {$rerouted} { detailed_route {*}$route_options }

# Antennas
# The nets over the rule stand in the report below; they get their diodes
# in route_antenna.tcl, after the first round of repair.
check_antennas -report_file $reports/antenna_route.rpt

close_stage $build_dir/route_markers.odb
puts "route markers: [stage_time $start]"
