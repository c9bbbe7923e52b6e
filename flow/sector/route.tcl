# ============================================================================
# route.tcl : sector detailed routing on met1 to met4
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $build_dir/global_route.odb
set_thread_count $route_threads
set reports $build_dir/reports
file mkdir $reports

# The routing layers, met1 to met4, come from set_routing_layers.
set route_options [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_passes -verbose 1]
detailed_route {*}$route_options

# Nets that the router lengthened can break the antenna rule again; each
# further repair needs another routing pass.
set pass 0
while {[check_antennas -report_file $reports/antenna_route.rpt] > 0 && $pass < $antenna_route_passes} {
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
    incr pass
}
puts "antenna passes after routing: $pass"

close_stage $build_dir/route.odb
puts "route: [stage_time $start]"
