# ============================================================================
# global_route.tcl : sector global routing and antenna repair
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/corners.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_corner_rc
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Track reserve is set here and not before placement, because the placer
# would read it as cell inflation.
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage, and the congestion report shows where.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
slack_summary "global route"

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary "repaired"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Jumpers first, since a jumper loads no net, then diodes
repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin -jumper_only
repair_antennas $diode_master -iterations $antenna_passes -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/antenna_global.rpt
estimate_parasitics -global_routing
slack_summary "antennas repaired"

close_stage $build_dir/global_route.odb
puts "global_route: [stage_time $start]"
