# ============================================================================
# cts.tcl : sector clock tree and timing repair at both corners
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/repair.tcl
set start [clock milliseconds]

open_stage $build_dir/place.odb
set_corner_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree reaches through the aligner's clock gates to their registers.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the tree exists.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
slack_summary "tree built"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
estimate_parasitics -placement

repair_setup_and_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary "legalized"
check_constraints

close_stage $build_dir/cts.odb
puts "cts: [stage_time $start]"
