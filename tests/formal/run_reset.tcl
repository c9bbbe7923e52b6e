# ============================================================================
# run_reset.tcl : proof that every core reset edge clears CONTROL.RUN
# ============================================================================

source tests/formal/proof.tcl

prepare run_reset [list rtl/clock_gate.sv rtl/sync_bit.sv rtl/register_block.sv \
    tests/formal/reset_history.sv tests/formal/run_reset.sv]

witness reached 16
prove 4
