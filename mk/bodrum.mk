# ============================================================================
# bodrum.mk : top-level synthesis and placement targets
# ============================================================================

BODRUM_BUILD    := $(BUILD)/bodrum
BODRUM_KIT      := $(BODRUM_BUILD)/kit
SECTOR_ABSTRACT ?= $(BUILD)/sector/abstract
BODRUM_RTL      ?= $(addprefix rtl/,bodrum.sv map_input.sv shape_classifier.sv template_ram.sv \
                   topology_unit.sv ahb_slave.sv register_block.sv reset_sync.sv sync_bit.sv \
                   sync_bit_reset.sv clock_gate.sv)
BODRUM_THREADS  := 4

BODRUM_SRAM     := sky130_sram_1kbyte_1rw1r_8x1024_8
BODRUM_VIEWS    := $(BODRUM_KIT)/$(BODRUM_SRAM).lib $(BODRUM_KIT)/$(BODRUM_SRAM).lef
SECTOR_VIEWS    := $(SECTOR_ABSTRACT)/sector.lef $(SECTOR_ABSTRACT)/sector_ss_100C_1v60.lib \
                   $(SECTOR_ABSTRACT)/sector_ff_n40C_1v95.lib $(SECTOR_ABSTRACT)/sector_tt_025C_1v80.lib
BODRUM_SDC      := constraints/bodrum_func.sdc constraints/bodrum_shift.sdc constraints/bodrum_ports.sdc
BODRUM_COMMON   := flow/bodrum/settings.tcl flow/bodrum/views.tcl flow/common/session.tcl \
                   $(BODRUM_SDC) $(BODRUM_VIEWS) $(SECTOR_VIEWS)

# Each stage reads the previous stage's database and writes its own.
BODRUM_OPENROAD  = mkdir -p $(BODRUM_BUILD)/logs && \
                   SECTOR_ABSTRACT=$(SECTOR_ABSTRACT) BODRUM_BUILD=$(BODRUM_BUILD) \
                   openroad -no_init -no_splash -threads $(BODRUM_THREADS) -exit

.PHONY: bodrum-kit bodrum-synth bodrum-floorplan bodrum-power bodrum-scan bodrum-place-global \
        bodrum-repair bodrum-place bodrum-report bodrum-check-floorplan

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

bodrum-kit: $(BODRUM_VIEWS)

$(BODRUM_VIEWS) &: flow/bodrum/sram_views.sh
	flow/bodrum/sram_views.sh $(BODRUM_KIT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

bodrum-synth: $(BODRUM_BUILD)/synth/1_2_yosys.v

$(BODRUM_BUILD)/synth/1_2_yosys.v: $(BODRUM_RTL) flow/bodrum/config.mk $(BODRUM_SDC) $(BODRUM_VIEWS) $(SECTOR_VIEWS)
	rm -rf $(BODRUM_BUILD)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/bodrum/config.mk \
	    WORK_HOME=$(abspath $(BODRUM_BUILD)/orfs) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BODRUM_THREADS) \
	    BODRUM_RTL="$(abspath $(BODRUM_RTL))" BODRUM_KIT=$(abspath $(BODRUM_KIT)) \
	    SECTOR_ABSTRACT=$(abspath $(SECTOR_ABSTRACT)) synth
	mkdir -p $(dir $@)
	cp $(BODRUM_BUILD)/orfs/results/sky130hd/bodrum/base/1_2_yosys.v $@
	cp $(BODRUM_BUILD)/orfs/reports/sky130hd/bodrum/base/synth_stat.txt $(BODRUM_BUILD)/synth/

# ----------------------------------------------------------------------------
# Floorplan to placement
# ----------------------------------------------------------------------------

bodrum-floorplan:    $(BODRUM_BUILD)/floorplan.odb
bodrum-power:        $(BODRUM_BUILD)/power.odb
bodrum-scan:         $(BODRUM_BUILD)/scan.odb
bodrum-place-global: $(BODRUM_BUILD)/place_global.odb
bodrum-repair:       $(BODRUM_BUILD)/repair.odb
bodrum-place:        $(BODRUM_BUILD)/place.odb

$(BODRUM_BUILD)/floorplan.odb: $(BODRUM_BUILD)/synth/1_2_yosys.v flow/bodrum/floorplan.tcl flow/common/pins.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/floorplan.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/floorplan.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

$(BODRUM_BUILD)/power.odb: $(BODRUM_BUILD)/floorplan.odb flow/bodrum/power.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/power.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/power.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

$(BODRUM_BUILD)/scan.odb: $(BODRUM_BUILD)/power.odb flow/bodrum/scan.tcl flow/bodrum/chains.tcl flow/common/scan.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/scan.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/scan.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

$(BODRUM_BUILD)/place_global.odb: $(BODRUM_BUILD)/scan.odb flow/bodrum/place_global.tcl flow/bodrum/chains.tcl \
                                  flow/common/scan.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/place_global.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/place_global.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

$(BODRUM_BUILD)/repair.odb: $(BODRUM_BUILD)/place_global.odb flow/bodrum/repair.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/repair.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/repair.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

$(BODRUM_BUILD)/place.odb: $(BODRUM_BUILD)/repair.odb flow/bodrum/place_detail.tcl $(BODRUM_COMMON)
	$(BODRUM_OPENROAD) flow/bodrum/place_detail.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/place_detail.log; test $${PIPESTATUS[0]} -eq 0 -a -f $@

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

bodrum-report: $(BODRUM_BUILD)/place.odb flow/bodrum/report.tcl
	$(BODRUM_OPENROAD) flow/bodrum/report.tcl 2>&1 | tee $(BODRUM_BUILD)/logs/report.log; test $${PIPESTATUS[0]} -eq 0

bodrum-check-floorplan: $(BODRUM_BUILD)/place.odb flow/bodrum/check_floorplan.tcl
	ODB=$(BODRUM_BUILD)/place.odb $(BODRUM_OPENROAD) flow/bodrum/check_floorplan.tcl 2>&1 | \
	    tee $(BODRUM_BUILD)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0
