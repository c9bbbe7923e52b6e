# ============================================================================
# flag_read.tcl : proof of how the aligner reads its map flags
# ============================================================================

source tests/formal/proof.tcl

prepare flag_read [list rtl/clock_gate.sv rtl/sector_aligner.sv \
    tests/formal/reset_history.sv tests/formal/feed_rules.sv tests/formal/flag_read.sv]

witness differs 6
prove 8
