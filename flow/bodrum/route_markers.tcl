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
mend_markers $reports/route_drc.rpt $reports/route_markers_drc.rpt "route markers"

# Antennas
# The nets over the rule stand in the report below; they get their diodes
# in route_antenna.tcl, after the first round of repair.
check_antennas -report_file $reports/antenna_route.rpt

close_stage $build_dir/route_markers.odb
puts "route markers: [stage_time $start]"
