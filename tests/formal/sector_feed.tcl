# ============================================================================
# sector_feed.tcl : proof of the rules that the aligner proofs assume
# ============================================================================

source tests/formal/proof.tcl

prepare sector_feed [list rtl/reset_sync.sv rtl/map_input.sv \
    tests/formal/reset_history.sv tests/formal/core_rules.sv tests/formal/feed_rules.sv tests/formal/sector_feed.sv]

witness reached 16
prove 12
