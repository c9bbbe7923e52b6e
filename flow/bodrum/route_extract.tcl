# ============================================================================
# route_extract.tcl : parasitics of the routed top, by corner
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

set corners $view_corners
set ::clock_tree_built 1
open_top_stage $build_dir/route_markers.odb
write_corner_parasitics $build_dir/route_parasitics
puts "route extract: [stage_time $start]"
