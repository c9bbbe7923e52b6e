# ============================================================================
# scan.tcl : sector scan flop swap
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
set start [clock milliseconds]

open_stage $build_dir/power.odb

# Chains are stitched after global placement, so scan inputs stay open here.
scan_swap
global_connect

close_stage $build_dir/scan.odb
puts "scan: [stage_time $start]"
