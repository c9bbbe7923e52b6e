# ============================================================================
# repair.tcl : sector port buffers, electrical and setup repair
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

open_stage $build_dir/place_global.odb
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
