# ============================================================================
# route.tcl : top-level detailed routing on met1 to met5
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/global_route.odb
set_thread_count $route_threads
set reports $build_dir/reports
file mkdir $reports

# The layers come from set_routing_layers, which read_timing sets. On the
# top placed with the hresetn fix one met1 short at the corner of SRAM 1 was
# left from about the 35th pass on, and later passes took up to 15 minutes
# each without mending it. The router stops after 36 passes, and the nets
# of what it leaves are routed again in the next stage.
set route_iterations 36
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options -droute_end_iter $route_iterations

# The markers and antennas left by the router are mended in a stage of its
# own (route_markers.tcl), so that this database is kept.
check_antennas -report_file $reports/antenna_route.rpt

close_stage $build_dir/route.odb
puts "route: [stage_time $start]"
