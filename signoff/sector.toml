# ============================================================================
# sector.toml : sign-off configuration of the sector partition
# ============================================================================

include  = "signoff/sector.limits.toml"
design   = "designs/sector.json"
patience = 2

[files]
synth = "build/sector/synth.v"
odb   = "build/sector/final.odb"
gds   = "build/sector/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/sector_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sector_shift.sdc"]

# port budgets, against the mean clock arrival
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "map_in_*"
input_ns = [0.1, 4.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 4.5]

[[timing.port]]
name = "halo_lo_in*"
input_ns = [0.1, 4.5]

[[timing.port]]
name = "halo_hi_in*"
input_ns = [0.1, 4.5]

[[timing.port]]
name = "map_thru_in*"
input_ns = [0.1, 2.0]

[[timing.port]]
name = "desc_thru_in*"
input_ns = [0.1, 2.0]

[[timing.port]]
name = "map_thru_out*"
output_ns = [0.0, 8.0]

[[timing.port]]
name = "desc_thru_out*"
output_ns = [0.0, 8.0]

[[timing.port]]
name = "desc_valid*"
output_ns = [0.0, 10.5]

[[timing.port]]
name = "desc_data*"
output_ns = [0.0, 10.5]

[[timing.port]]
name = "desc_overflow*"
output_ns = [0.0, 10.5]

[[timing.port]]
name = "halo_lo_out*"
output_ns = [0.0, 11.0]

[[timing.port]]
name = "halo_hi_out*"
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 40.0]

# Scan flops and chain wiring are added after synthesis (flow/common/scan.tcl);
# scan_in and scan_out stand in the RTL, scan_out tied low there.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched after global placement"

# No [[crossing]]: the sector has one clock, and rst_n is a synchronous reset
# launched by the top's distribution flop, timed as a clk_core input.
# No [[macro]]: the sector holds standard cells only.

# power of the top bench's sustained workload, at the sector that stands as
# dut.u_sector0; the supplies enter at the sector's met4 pins
[power]
workload = "test=workload"
mode     = "func"

# The top holds the half flag low in every cycle without a slice, so a bench
# at the sector's own ports drives the valid flag low under a set half flag.
# The reset of image_loaded shows only after a reset pulse of one edge, which
# the sector's reset contract excludes, so that mutant stays a survivor. The
# second run holds test_mode high, which the top bench never does.
[[extra_bench]]
top      = "sector_ports_tb"
files    = ["tests/sector_ports_tb.sv"]
plusargs = ["+test=ports", "+test=test_mode"]
