# ============================================================================
# repair.tcl : top-level port buffers, electrical and setup repair
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

open_top_stage $build_dir/place_global.odb

# One tie cell beside each load. Synthesis leaves a single tie driving every
# unused feedthrough input of the sectors, about 300 pins across the die.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/$tie_master/LO
repair_tie_fanout -separation $tie_separation $tie_library/$tie_master/HI
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
puts "repair_design: setup WNS [format %.3f [sta::worst_slack -max]] ns"

# Setup repair at the slow corner, before legalization
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
puts "repair_timing: setup WNS [format %.3f [sta::worst_slack -max]] ns"

close_stage $build_dir/repair.odb
puts "repair: [stage_time $start]"
