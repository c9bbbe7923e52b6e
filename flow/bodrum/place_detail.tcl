# ============================================================================
# place_detail.tcl : top-level legalization
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

open_top_stage $build_dir/repair.odb

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "place_detail: setup WNS [format %.3f [sta::worst_slack -max]] ns"

close_stage $build_dir/place.odb
puts "place_detail: [stage_time $start]"
