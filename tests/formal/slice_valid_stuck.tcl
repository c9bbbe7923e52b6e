# ============================================================================
# slice_valid_stuck.tcl : proof that slice_valid at 1 is unobservable
# ============================================================================

source tests/formal/proof.tcl

set mutant [mutant stuck-at-one rtl/sector_aligner.sv sector_aligner slice_valid]
prepare slice_valid_stuck [list rtl/clock_gate.sv rtl/sector_aligner.sv $mutant \
    tests/formal/reset_history.sv tests/formal/feed_rules.sv tests/formal/slice_valid_stuck.sv] shared

witness differs 12
prove 8
