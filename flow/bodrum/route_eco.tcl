# ============================================================================
# route_eco.tcl : detailed routing of the nets the repair changed
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/route_edit.odb
set_thread_count $route_threads
set reports $build_dir/reports

# Only the nets without wires are routed; the rest keep theirs. Antennas
# are reported and not repaired, for the reason given in route_markers.tcl.
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_route_repair.rpt

close_stage $build_dir/route_repair.odb
puts "route eco: [stage_time $start]"
