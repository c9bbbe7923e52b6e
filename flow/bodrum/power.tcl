# ============================================================================
# power.tcl : top-level well taps and power grid
# ============================================================================

source flow/bodrum/settings.tcl
source flow/common/session.tcl
source flow/bodrum/views.tcl
set start [clock milliseconds]

open_top_stage $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern $power_pins  -power
add_global_connection -net $ground_net -pin_pattern $ground_pins -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails and met4 straps where cells stand, met5 straps across the whole die.
# The met5 straps run out to the west and east edges, where the supplies enter.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer met5 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partition and SRAM supply pins lie on met4 and are joined from met5.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $sector_master $sram_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

close_stage $build_dir/power.odb
puts "power: [stage_time $start]"
