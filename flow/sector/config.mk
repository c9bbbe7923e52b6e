# ============================================================================
# config.mk : ORFS synthesis of the sector partition
# ============================================================================

export DESIGN_NAME     = sector
export DESIGN_NICKNAME = sector
export PLATFORM        = sky130hd

export VERILOG_FILES   ?= $(addprefix $(SECTOR_RTL_DIR)/,$(SECTOR_RTL))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/sector_func.sdc

# Frontend and hierarchy
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# Mapping
# ABC takes its target in picoseconds; read from the SDC, 12.5 would be taken
# as 12.5 ps.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The stock adder map builds the overflow count from full adders of about
# 1.1 ns each at the slow corner. Leaving adders and the whole mapping to
# ABC's delay-oriented area script (ABC_AREA) gave the shorter cones.
export ABC_AREA        = 1
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# Enable flops become sedfxtp after the scan swap, whose setup time at the
# slow corner is twice that of sdfxtp; a mux ahead of a plain flop is quicker.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
