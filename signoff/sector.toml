# ============================================================================
# sector.toml : sign-off configuration of the sector partition
# ============================================================================

include  = "signoff/sector.limits.toml"
design   = "designs/sector.json"
patience = 2

[files]
synth = "build/sector/synth/1_2_yosys.v"
odb   = "build/sector/final/6_final.odb"
gds   = "build/sector/final/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/sector_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sector_shift.sdc"]
