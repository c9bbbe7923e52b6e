# ============================================================================
# place_detail.tcl : top-level legalization
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

open_top_stage $build_dir/repair.odb

# A tie cell abutting some cells breaks npc.2, so it keeps a site either side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "place_detail: setup WNS [format %.3f [sta::worst_slack -max]] ns"

close_stage $build_dir/place.odb
puts "place_detail: [stage_time $start]"
