# ============================================================================
# handoff.tcl : sector constraints of one mode, for hand-off
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

# Written as read by sign-off, with the port budgets resolved on the built
# tree, so that they stand without the project's scripts.
set mode     $::env(MODE)
set sdc_file constraints/sector_$mode.sdc
set ::clock_tree_built 1
open_stage $build_dir/final.odb

file mkdir $build_dir/handoff
write_sdc -no_timestamp $build_dir/handoff/sector_$mode.sdc
puts "handoff $mode: [stage_time $start]"
