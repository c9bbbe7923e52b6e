# ============================================================================
# map_flag_reset.tcl : proof that the flag copy reset is unobservable
# ============================================================================

source tests/formal/proof.tcl

set mutant [mutant lost-reset rtl/map_input.sv map_input "slice_valid\[s\] <= 1'b0;"]
prepare map_flag_reset [list rtl/reset_sync.sv rtl/map_input.sv $mutant \
    tests/formal/reset_history.sv tests/formal/core_rules.sv tests/formal/map_flag_reset.sv] shared

witness differs 24
prove 12
