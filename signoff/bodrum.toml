# ============================================================================
# bodrum.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/bodrum.limits.toml"
design   = "design.json"
patience = 4

# The sector's timing views: its routed views for sign-off; CI's early run,
# which has only the placed sector, points this at the abstract.
[vars]
sector_views = "build/sector/views"

[files]
synth = "build/bodrum/synth/1_2_yosys.v"
odb   = "build/bodrum/final.odb"
gds   = "build/bodrum/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/bodrum_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bodrum_shift.sdc"]

# SRAM: the run-time LEF with ANTENNAGATEAREA on every input and no diffusion
# area on its outputs (make bodrum-kit)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/bodrum/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# sector: its routed views and GDS; the LEF is the run-time copy with a gate
# area on every input and no diffusion area on its outputs (make bodrum-kit),
# as the top was routed with it
[[macro]]
name   = "sector"
lef    = "build/bodrum/kit/sector.lef"
gds    = "build/sector/final.gds"
lib    = { slow = "$sector_views/sector_ss_100C_1v60.lib", typical = "$sector_views/sector_tt_025C_1v80.lib", fast = "$sector_views/sector_ff_n40C_1v95.lib" }
report = "build/signoff/sector/report.json"

[[timing.macro_pin]]
name   = ["u_shape_classifier.u_template_ram*.u_sram/addr0*", "u_shape_classifier.u_template_ram*.u_sram/addr1*",
          "u_shape_classifier.u_template_ram*.u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no sky130hd cell meets; the SDC's 1.0 ns limit holds them"

# drivers and loads: every port, both modes (the SDC sets buf_4 and 10 fF)
[[timing.port]]
name   = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift mode keeps the functional budgets (same SDC file for ports)
[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "h*"                       # hsel haddr htrans hwrite hsize hwdata hready hresetn; hrdata hreadyout hresp below
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
optional = true

# test ports: the tester takes a fifth of the chain clock's period on each side
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan chains 16 to 19 are stitched after global placement (flow/bodrum/chains.tcl)
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage  = "layout"
reason = "the top's four chains are stitched by placement after global placement; the RTL ties their outputs low"

# crossings (register names as the netlist keeps them)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_toggle"]
to     = ["u_register_block.u_request_sync.stage*"]
stages = 4
reason = "AHB request toggle into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.acknowledge_toggle"]
to     = ["u_ahb_slave.u_acknowledge_sync.stage*"]
stages = 4
reason = "core acknowledge toggle back into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.blocked"]
to     = ["u_ahb_slave.u_ready_sync.stage*"]
reason = "core readiness (the core reset seen in the fabric domain)"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_register_block.u_fabric_reset_sync.stage*"]
reason = "fabric reset into the core domain, to clear the core side of the crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held stable from the request toggle until its acknowledge returns; used only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.response_data", "u_register_block.response_error"]
reason = "held stable from the acknowledge toggle until the next request; used only once the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so rst_core_n drives the distributed reset directly"

# inputs that no register reads
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] is read"

[[allow]]
what   = "unread_input"
names  = ["hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "reserved in every register of the map, so writes ignore them"

# supply feed points: the met5 strap ends on the west and east die edges,
# one point a strap end (flow/bodrum/report.tcl writes them from the
# routed database into build/bodrum/reports/power_sources.toml)
[power]
sources.VDD = [
    ["met5", 1.00, 1194.08], ["met5", 2584.20, 1194.08], ["met5", 1.00, 1153.28],
    ["met5", 2584.20, 1153.28], ["met5", 1.00, 1112.48], ["met5", 2584.20, 1112.48],
    ["met5", 1.00, 1071.68], ["met5", 2584.20, 1071.68], ["met5", 1.00, 1030.88],
    ["met5", 2584.20, 1030.88], ["met5", 1.00, 990.08], ["met5", 2584.20, 990.08],
    ["met5", 1.00, 949.28], ["met5", 2584.20, 949.28], ["met5", 1.00, 908.48],
    ["met5", 2584.20, 908.48], ["met5", 1.00, 867.68], ["met5", 2584.20, 867.68],
    ["met5", 1.00, 826.88], ["met5", 2584.20, 826.88], ["met5", 1.00, 786.08],
    ["met5", 2584.20, 786.08], ["met5", 1.00, 745.28], ["met5", 2584.20, 745.28],
    ["met5", 1.00, 704.48], ["met5", 2584.20, 704.48], ["met5", 1.00, 663.68],
    ["met5", 2584.20, 663.68], ["met5", 1.00, 622.88], ["met5", 2584.20, 622.88],
    ["met5", 1.00, 582.08], ["met5", 2584.20, 582.08], ["met5", 1.00, 541.28],
    ["met5", 2584.20, 541.28], ["met5", 1.00, 500.48], ["met5", 2584.20, 500.48],
    ["met5", 1.00, 459.68], ["met5", 2584.20, 459.68], ["met5", 1.00, 418.88],
    ["met5", 2584.20, 418.88], ["met5", 1.00, 378.08], ["met5", 2584.20, 378.08],
    ["met5", 1.00, 337.28], ["met5", 2584.20, 337.28], ["met5", 1.00, 296.48],
    ["met5", 2584.20, 296.48], ["met5", 1.00, 255.68], ["met5", 2584.20, 255.68],
    ["met5", 1.00, 214.88], ["met5", 2584.20, 214.88], ["met5", 1.00, 174.08],
    ["met5", 2584.20, 174.08], ["met5", 1.00, 133.28], ["met5", 2584.20, 133.28],
    ["met5", 1.00, 92.48], ["met5", 2584.20, 92.48], ["met5", 1.00, 51.68],
    ["met5", 2584.20, 51.68]
]
sources.VSS = [
    ["met5", 1.00, 1173.68], ["met5", 2584.20, 1173.68], ["met5", 1.00, 1132.88],
    ["met5", 2584.20, 1132.88], ["met5", 1.00, 1092.08], ["met5", 2584.20, 1092.08],
    ["met5", 1.00, 1051.28], ["met5", 2584.20, 1051.28], ["met5", 1.00, 1010.48],
    ["met5", 2584.20, 1010.48], ["met5", 1.00, 969.68], ["met5", 2584.20, 969.68],
    ["met5", 1.00, 928.88], ["met5", 2584.20, 928.88], ["met5", 1.00, 888.08],
    ["met5", 2584.20, 888.08], ["met5", 1.00, 847.28], ["met5", 2584.20, 847.28],
    ["met5", 1.00, 806.48], ["met5", 2584.20, 806.48], ["met5", 1.00, 765.68],
    ["met5", 2584.20, 765.68], ["met5", 1.00, 724.88], ["met5", 2584.20, 724.88],
    ["met5", 1.00, 684.08], ["met5", 2584.20, 684.08], ["met5", 1.00, 643.28],
    ["met5", 2584.20, 643.28], ["met5", 1.00, 602.48], ["met5", 2584.20, 602.48],
    ["met5", 1.00, 561.68], ["met5", 2584.20, 561.68], ["met5", 1.00, 520.88],
    ["met5", 2584.20, 520.88], ["met5", 1.00, 480.08], ["met5", 2584.20, 480.08],
    ["met5", 1.00, 439.28], ["met5", 2584.20, 439.28], ["met5", 1.00, 398.48],
    ["met5", 2584.20, 398.48], ["met5", 1.00, 357.68], ["met5", 2584.20, 357.68],
    ["met5", 1.00, 316.88], ["met5", 2584.20, 316.88], ["met5", 1.00, 276.08],
    ["met5", 2584.20, 276.08], ["met5", 1.00, 235.28], ["met5", 2584.20, 235.28],
    ["met5", 1.00, 194.48], ["met5", 2584.20, 194.48], ["met5", 1.00, 153.68],
    ["met5", 2584.20, 153.68], ["met5", 1.00, 112.88], ["met5", 2584.20, 112.88],
    ["met5", 1.00, 72.08], ["met5", 2584.20, 72.08], ["met5", 1.00, 31.28],
    ["met5", 2584.20, 31.28]
]
