# ============================================================================
# config.mk : ORFS synthesis of the top level
# ============================================================================

export DESIGN_NAME     = bodrum
export DESIGN_NICKNAME = bodrum
export PLATFORM        = sky130hd

export VERILOG_FILES   ?= $(BODRUM_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/bodrum_func.sdc

# Hardened sector and SRAM by their views
# Every Liberty cell is a black box to the frontend, so the sector's RTL is
# passed over and its abstract stands in.
export ADDITIONAL_LEFS = $(BODRUM_KIT)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                         $(SECTOR_ABSTRACT)/sector.lef
export ADDITIONAL_LIBS = $(BODRUM_KIT)/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
                         $(SECTOR_ABSTRACT)/sector_tt_025C_1v80.lib

# Frontend and hierarchy
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Mapping
# The ABC target is given in picoseconds, since the flow's own parser reads
# the SDC's period in nanoseconds as picoseconds.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The kit's full adders map every sum to a ripple chain that ABC can't
# restructure, at about 1 ns a stage at the slow corner; the seed total and
# its compare took 13 such stages. Adders go through ABC's delay script.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_ARGS     = -noabc
