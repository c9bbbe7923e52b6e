# ============================================================================
# place_global.tcl : top-level global placement and chain stitching
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/bodrum/views.tcl
source flow/bodrum/chains.tcl
set start [clock milliseconds]

open_top_stage $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
puts "global placement: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_domains
global_connect

close_stage $build_dir/place_global.odb
puts "place_global: [stage_time $start]"
