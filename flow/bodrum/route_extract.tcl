# ============================================================================
# route_extract.tcl : parasitics of the routed top, by corner
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

# The repair after routing runs in three rounds (route_repair.tcl), and each
# reads parasitics of its own routed database: ROUTE_INPUT and
# ROUTE_PARASITICS name them, relative to the build folder.
set source [stage_setting ROUTE_INPUT route_markers.odb]
set folder [stage_setting ROUTE_PARASITICS route_parasitics]
set corners $view_corners
set ::clock_tree_built 1
open_top_stage $build_dir/$source
write_corner_parasitics $build_dir/$folder
puts "route extract: [stage_time $start]"
