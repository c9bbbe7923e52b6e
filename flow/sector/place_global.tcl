# ============================================================================
# place_global.tcl : sector global placement and chain stitching
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
set start [clock milliseconds]

open_stage $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Registers behind the 1.5 and 2.0 ns output budgets stand beside their pins,
# wherever the logic that feeds them lands.
set held [place_port_registers $pin_registers $pin_inset]

# Routability mode is left off. Its estimate saw more demand than met1 to
# met4 hold, inflated the cells by half and packed the west third to 90% and
# more, where global routing then overflowed.
global_placement -density $place_density -overflow $place_overflow -timing_driven
foreach register $held { $register setPlacementStatus PLACED }
estimate_parasitics -placement
puts "global placement: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch $scan_band $scan_port_buffer
global_connect
check_constraints
check_supplies

close_stage $build_dir/place_global.odb
puts "place_global: [stage_time $start]"
