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

set route_options [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Nets that the router lengthened can break the antenna rule again; each
# further repair needs another routing pass.
set pass 0
while {[check_antennas -report_file $reports/antenna_route.rpt] > 0 && $pass < 2} {
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
    incr pass
}
puts "antenna passes after routing: $pass"

close_stage $build_dir/route.odb
puts "route: [stage_time $start]"
