# ============================================================================
# scan.tcl : top-level scan flop swap
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/bodrum/views.tcl
source flow/bodrum/chains.tcl
set start [clock milliseconds]

open_top_stage $build_dir/power.odb

# Chains are stitched after global placement, so scan inputs stay open here.
scan_swap
global_connect

close_stage $build_dir/scan.odb
puts "scan: [stage_time $start]"
