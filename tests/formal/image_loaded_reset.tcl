# ============================================================================
# image_loaded_reset.tcl : proof that the image_loaded reset is unobservable
# ============================================================================

source tests/formal/proof.tcl

set mutant [mutant lost-reset rtl/sector_aligner.sv sector_aligner "image_loaded <= 1'b0;"]
prepare image_loaded_reset [list rtl/clock_gate.sv rtl/sector_aligner.sv $mutant \
    tests/formal/reset_history.sv tests/formal/feed_rules.sv tests/formal/image_loaded_reset.sv] shared

witness differs 10
prove 6
