# ============================================================================
# finish.tcl : sector fill cells and final database
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $build_dir/route.odb

filler_placement $fill_masters
check_placement -verbose

global_connect
check_supplies

# The DEF is written from the database before any extraction, which would
# drop the router's patches.
close_stage $build_dir/final.odb
write_def $build_dir/final.def
puts "finish: [stage_time $start]"
