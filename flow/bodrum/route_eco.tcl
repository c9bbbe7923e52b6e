# ============================================================================
# route_eco.tcl : detailed routing of the nets the repair changed
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

# ROUTE_INPUT and ROUTE_OUTPUT name the databases of the repair's round
# (route_repair.tcl), relative to the build folder.
set source [stage_setting ROUTE_INPUT route_edit.odb]
set result [stage_setting ROUTE_OUTPUT route_repair.odb]
set ::clock_tree_built 1
open_top_stage $build_dir/$source
set_thread_count $route_threads
set reports $build_dir/reports

# Only the nets without wires are routed; the rest keep theirs. Antennas
# are reported here and repaired in route_antenna.tcl.
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_route_repair.rpt

close_stage $build_dir/$result
puts "route eco: [stage_time $start]"
