# ============================================================================
# place_detail.tcl : sector legalization and setup repair on legal cells
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

open_stage $build_dir/repair.odb

# A tie cell abutting some cells breaks npc.2, so it keeps a site either side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "legalized: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# Legalization lengthens the nets of the slowest cones by up to half a
# nanosecond, so setup is repaired once more on legal cells.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "repaired: setup WNS [format %.3f [sta::worst_slack -max]] ns"

close_stage $build_dir/place.odb
puts "place_detail: [stage_time $start]"
