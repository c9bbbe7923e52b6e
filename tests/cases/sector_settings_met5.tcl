# ============================================================================
# sector_settings_met5.tcl : sector settings routed to met5, must fail
# ============================================================================

source flow/sector/settings.tcl
set max_layer met5
