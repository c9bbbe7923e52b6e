# ============================================================================
# bodrum.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bodrum.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/bodrum/synth/1_2_yosys.v"
odb   = "build/bodrum/final/6_final.odb"
gds   = "build/bodrum/final/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/bodrum_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bodrum_shift.sdc"]

# macros
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sector"
lef  = "build/sector/final/sector.lef"
gds  = "build/sector/final/6_final.gds"
lib  = { slow = "build/sector/final/sector_ss_100C_1v60.lib", typical = "build/sector/final/sector_tt_025C_1v80.lib", fast = "build/sector/final/sector_ff_n40C_1v95.lib" }
