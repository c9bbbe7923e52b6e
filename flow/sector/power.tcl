# ============================================================================
# power.tcl : sector well taps and power grid
# ============================================================================

source flow/sector/settings.tcl
source flow/common/session.tcl
set start [clock milliseconds]

open_stage $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Rails on met1 and straps on met4 only; the top joins the straps from met5.
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

close_stage $build_dir/power.odb
puts "power: [stage_time $start]"
