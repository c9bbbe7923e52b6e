# ============================================================================
# repair.tcl : setup and hold repair on placement estimates
# ============================================================================

# Expects setup_margin and hold_margin from the level's settings file, and
# slack_summary from flow/common/corners.tcl for the repair after the tree.

# Setup repair at the slow corner, before legalization
proc repair_setup_placed {} {
    global setup_margin
    estimate_parasitics -placement
    puts "repair_design: setup WNS [format %.3f [sta::worst_slack -max]] ns"

    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    estimate_parasitics -placement
    puts "repair_timing: setup WNS [format %.3f [sta::worst_slack -max]] ns"
}

# Setup and then hold once the tree is built. Hold is repaired at both
# corners with margin, never at the cost of setup.
proc repair_setup_and_hold {} {
    global setup_margin hold_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    estimate_parasitics -placement
    slack_summary "setup repaired"

    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    estimate_parasitics -placement
    slack_summary "hold repaired"
}
