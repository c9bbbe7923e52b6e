# ============================================================================
# repair.tcl : sector port buffers, electrical and setup repair
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/repair.tcl
set start [clock milliseconds]

open_stage $build_dir/place_global.odb
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Feedthrough inputs
# buffer_ports leaves a port-to-port net without an input buffer, so the far
# output buffer would load the top's driver with the wire across the sector.
set block [ord::get_db_block]
foreach port [get_ports $feedthrough_inputs] {
    buffer_input_pin [$block findBTerm [get_full_name $port]] $port_buffer $pin_inset
}
global_connect
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_setup_placed

close_stage $build_dir/repair.odb
puts "repair: [stage_time $start]"
