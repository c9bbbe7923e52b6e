# ============================================================================
# global_route.tcl : top-level global routing, repair and antennas
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
source flow/bodrum/corners.tcl
set start [clock milliseconds]

set ::clock_tree_built 1
open_top_stage $build_dir/cts.odb
set_corner_rc
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Track reserve
# ----------------------------------------------------------------------------

# Set here and not before placement, because the placer would read it as
# cell inflation.
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# met5 is left to the grid over the partitions, so no top signal crosses
# one there.
set unit [[ord::get_db] getDbuPerMicron]
foreach inst [instances_of $sector_master] {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
    set_global_routing_region_adjustment $region -layer met5 -adjustment 1.0
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Overflow stops the stage, and the congestion report shows where.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
constrain_on_parasitics {estimate_parasitics -global_routing}
slack_summary "global route"

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Buffers stay: removing one during incremental routing stopped the stage
# on an edge usage underflow (GRT-0228).
set_cell_padding
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary "repaired"

# The jumpers come after the repair, and the whole top is routed again
# before them. With the jumpers placed first, the incremental route after the
# repair of the top of 799599c sent one changed net (net3661, in the map
# strip by the west edge) round a detour to x = 710 um, and setup at ss read
# -1.173 ns; the detailed route followed it. With the jumpers after the
# repair it read -0.144 ns, -0.149 ns once routed again, and the net kept
# within 100 um of its pins (route record, section 15). A new route drops
# jumpers, so they follow it.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_again.rpt -verbose
estimate_parasitics -global_routing
slack_summary "routed again"

# ----------------------------------------------------------------------------
# Jumpers
# ----------------------------------------------------------------------------

# The macro LEF copies state a gate area on every input and no diffusion on
# any output, so nets at the SRAMs' and sectors' pins are judged here with
# no help from a driver inside; the metal inside a macro is not seen by
# check_antennas. Jumpers to a higher layer
# go first, because they load no net: diodes alone came to over 1,600 and
# cost the slow corner 0.76 ns on the nets that they guarded.
repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin -jumper_only

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# Diodes load the nets that they guard, and on a weak driver a few of them
# took the slew past 8 ns, so the diodes are followed by electrical repair.
# Routed estimates are not available once diodes are in (EST-0104,
# inconsistent parasitics state), so that repair and the summary below use
# placement estimates, which carry the diodes' pin loads. Rounds of diodes
# and repair in turn kept adding buffers with new violations until the
# incremental route gave up on congestion (GRT-0232), so there is one of
# each, and the router's own passes take what remains.
repair_antennas $diode_master -iterations $antenna_passes -ratio_margin $antenna_margin
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_diodes.rpt
estimate_parasitics -placement
slack_summary "diodes placed (placement estimates)"

check_placement -verbose
check_antennas -report_file $reports/antenna_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

close_stage $build_dir/global_route.odb
puts "global_route: [stage_time $start]"
