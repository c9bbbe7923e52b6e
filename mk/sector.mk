# ============================================================================
# sector.mk : sector partition synthesis, placement and hand-off views
# ============================================================================

SECTOR          := $(BUILD)/sector
SECTOR_THREADS  := 4
SECTOR_RTL_DIR  ?= rtl
SECTOR_RTL      := sector.sv sector_aligner.sv window_evaluator.sv position_evaluator.sv \
                   cluster_compactor.sv clock_gate.sv
SECTOR_SDC      := constraints/sector_func.sdc constraints/sector_shift.sdc \
                   constraints/sector_ports.sdc constraints/sector_flow.sdc
SECTOR_COMMON   := flow/sector/settings.tcl flow/common/session.tcl $(SECTOR_SDC)
SECTOR_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SECTOR_HANDOFF  := $(SECTOR)/views/sector.lef $(SECTOR)/views/sector.v \
                   $(SECTOR_CORNERS:%=$(SECTOR)/views/sector_%.lib) $(SECTOR_CORNERS:%=$(SECTOR)/views/sector_%.spef)
SECTOR_ORFS      = $(ORFS_MAKE) \
                   DESIGN_CONFIG=$(CURDIR)/flow/sector/config.mk PROJECT_ROOT=$(CURDIR) \
                   SECTOR_RTL="$(SECTOR_RTL)" SECTOR_RTL_DIR=$(abspath $(SECTOR_RTL_DIR)) \
                   NUM_CORES=$(SECTOR_THREADS)

# A stage runs in its own openroad session and keeps its log.
define sector_stage
	@mkdir -p $(SECTOR)/logs
	@echo "sector: $(1)"
	@start=$$(date +%s); \
	SECTOR_BUILD=$(SECTOR) $(2) openroad -exit -no_splash -threads $(SECTOR_THREADS) flow/sector/$(1).tcl \
	    > $(SECTOR)/logs/$(1)$(3).log 2>&1 || { tail -25 $(SECTOR)/logs/$(1)$(3).log; exit 1; }; \
	echo "sector: $(1)$(3) took $$(( $$(date +%s) - start )) s" | tee -a $(SECTOR)/logs/times.txt
endef

.PHONY: sector-synth sector-footprints sector-floorplan sector-power sector-scan sector-gpl \
        sector-repair sector-place sector-report sector-check sector-abstract sector-clean \
        sector-cts sector-global-route sector-route sector-gds sector-views sector-final-report \
        sector-handoff

sector-synth:      $(SECTOR)/synth.v
sector-floorplan:  $(SECTOR)/floorplan.odb
sector-power:      $(SECTOR)/power.odb
sector-scan:       $(SECTOR)/scan.odb
sector-gpl:        $(SECTOR)/place_global.odb
sector-repair:     $(SECTOR)/repair.odb
sector-place:      $(SECTOR)/place.odb $(SECTOR)/reports/place_summary.txt
sector-report:     $(SECTOR)/reports/place_summary.txt
sector-abstract:   $(SECTOR)/abstract/sector.lef $(SECTOR_CORNERS:%=$(SECTOR)/abstract/sector_%.lib)
sector-footprints: $(SECTOR)/footprint_3x3.txt $(SECTOR)/footprint_2x3.txt $(SECTOR)/footprint_2x4.txt
sector-cts:          $(SECTOR)/cts.odb
sector-global-route: $(SECTOR)/global_route.odb
sector-route:        $(SECTOR)/final.odb $(SECTOR)/final.gds
sector-gds:          $(SECTOR)/final.gds
sector-views:        $(SECTOR_HANDOFF)
sector-final-report: $(SECTOR)/reports/final_summary.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SECTOR)/synth.v: $(call stamps,$(addprefix $(SECTOR_RTL_DIR)/,$(SECTOR_RTL)) flow/sector/config.mk $(SECTOR_SDC))
	@mkdir -p $(SECTOR)/logs
	@start=$$(date +%s); \
	$(SECTOR_ORFS) WORK_HOME=$(CURDIR)/$(SECTOR)/orfs clean_synth > $(SECTOR)/logs/synth.log 2>&1; \
	$(SECTOR_ORFS) WORK_HOME=$(CURDIR)/$(SECTOR)/orfs synth >> $(SECTOR)/logs/synth.log 2>&1 \
	    || { tail -25 $(SECTOR)/logs/synth.log; exit 1; }; \
	echo "sector: synth took $$(( $$(date +%s) - start )) s" | tee -a $(SECTOR)/logs/times.txt
	cp $(SECTOR)/orfs/results/sky130hd/sector/base/1_2_yosys.v $@
	cp $(SECTOR)/orfs/reports/sky130hd/sector/base/synth_stat.txt $(SECTOR)/synth_stat.txt

$(SECTOR)/footprint_3x3.txt: $(call stamps,flow/sector/count_cells.py) $(SECTOR)/synth.v
	python3 flow/sector/count_cells.py $(SECTOR)/synth_stat.txt > $@
	@cat $@

# Other footprint trials count cells only; each keeps its own ORFS variant.
$(SECTOR)/footprint_%.txt: $(call stamps,$(addprefix $(SECTOR_RTL_DIR)/,$(SECTOR_RTL)) flow/sector/config.mk $(SECTOR_SDC) \
                                          flow/sector/count_cells.py)
	@mkdir -p $(SECTOR)/logs
	$(SECTOR_ORFS) WORK_HOME=$(CURDIR)/$(SECTOR)/footprint FLOW_VARIANT=foot$* clean_synth > $(SECTOR)/logs/footprint_$*.log 2>&1
	$(SECTOR_ORFS) WORK_HOME=$(CURDIR)/$(SECTOR)/footprint FLOW_VARIANT=foot$* \
	    VERILOG_TOP_PARAMS="FOOT_W $(word 1,$(subst x, ,$*)) FOOT_Z $(word 2,$(subst x, ,$*))" \
	    $(CURDIR)/$(SECTOR)/footprint/results/sky130hd/sector/foot$*/1_2_yosys.v >> $(SECTOR)/logs/footprint_$*.log 2>&1 \
	    || { tail -25 $(SECTOR)/logs/footprint_$*.log; exit 1; }
	python3 flow/sector/count_cells.py $(SECTOR)/footprint/reports/sky130hd/sector/foot$*/synth_stat.txt > $@
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

$(SECTOR)/floorplan.odb: $(call stamps,flow/sector/floorplan.tcl flow/common/pins.tcl flow/common/scan.tcl $(SECTOR_COMMON)) \
                         $(SECTOR)/synth.v
	$(call sector_stage,floorplan)

$(SECTOR)/power.odb: $(call stamps,flow/sector/power.tcl $(SECTOR_COMMON)) $(SECTOR)/floorplan.odb
	$(call sector_stage,power)

$(SECTOR)/scan.odb: $(call stamps,flow/sector/scan.tcl flow/common/scan.tcl $(SECTOR_COMMON)) \
                    $(SECTOR)/power.odb
	$(call sector_stage,scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(SECTOR)/place_global.odb: $(call stamps,flow/sector/place_global.tcl flow/common/scan.tcl flow/common/pins.tcl $(SECTOR_COMMON)) \
                            $(SECTOR)/scan.odb
	$(call sector_stage,place_global)

$(SECTOR)/repair.odb: $(call stamps,flow/sector/repair.tcl flow/common/pins.tcl flow/common/repair.tcl $(SECTOR_COMMON)) \
                      $(SECTOR)/place_global.odb
	$(call sector_stage,repair)

$(SECTOR)/place.odb: $(call stamps,flow/sector/place_detail.tcl $(SECTOR_COMMON)) $(SECTOR)/repair.odb
	$(call sector_stage,place_detail)

$(SECTOR)/reports/place_summary.txt: $(call stamps,flow/sector/report.tcl flow/common/corners.tcl $(SECTOR_COMMON)) \
                                     $(SECTOR)/place.odb
	$(call sector_stage,report,QT_QPA_PLATFORM=offscreen)

sector-check: $(SECTOR)/place.odb $(call stamps,scripts/check_floorplan.tcl)
	SECTOR_BUILD=$(SECTOR) openroad -exit -no_splash -threads $(SECTOR_THREADS) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(SECTOR)/cts.odb: $(call stamps,flow/sector/cts.tcl flow/common/corners.tcl flow/common/repair.tcl $(SECTOR_COMMON)) \
                   $(SECTOR)/place.odb
	$(call sector_stage,cts)

$(SECTOR)/global_route.odb: $(call stamps,flow/sector/global_route.tcl flow/common/corners.tcl $(SECTOR_COMMON)) \
                            $(SECTOR)/cts.odb
	$(call sector_stage,global_route)

$(SECTOR)/route.odb: $(call stamps,flow/sector/route.tcl $(SECTOR_COMMON)) $(SECTOR)/global_route.odb
	$(call sector_stage,route)

$(SECTOR)/final.odb $(SECTOR)/final.def &: $(call stamps,flow/sector/finish.tcl flow/common/scan.tcl $(SECTOR_COMMON)) \
                                           $(SECTOR)/route.odb
	$(call sector_stage,finish)

$(SECTOR)/final.gds: $(call stamps,flow/sector/gds.sh) $(SECTOR)/final.def
	@start=$$(date +%s); \
	flow/sector/gds.sh $(SECTOR) > $(SECTOR)/logs/gds.log 2>&1 || { tail -25 $(SECTOR)/logs/gds.log; exit 1; }; \
	echo "sector: gds took $$(( $$(date +%s) - start )) s" | tee -a $(SECTOR)/logs/times.txt

# ----------------------------------------------------------------------------
# Routed views and report
# ----------------------------------------------------------------------------

# One openroad session a corner
$(SECTOR)/views/sector_%.lib $(SECTOR)/views/sector_%.spef: $(call stamps,flow/sector/views.tcl flow/common/corners.tcl $(SECTOR_COMMON)) \
                                                            $(SECTOR)/final.odb
	$(call sector_stage,views,CORNER=$*,_$*)

$(SECTOR)/views/sector.lef $(SECTOR)/views/sector.v: $(SECTOR)/views/sector_$(firstword $(SECTOR_CORNERS)).lib

$(SECTOR)/reports/final_summary.txt: $(call stamps,flow/sector/report.tcl flow/common/corners.tcl $(SECTOR_COMMON)) \
                                     $(SECTOR)/final.odb $(SECTOR_CORNERS:%=$(SECTOR)/views/sector_%.spef)
	$(call sector_stage,report,QT_QPA_PLATFORM=offscreen STAGE=final,_final)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(SECTOR)/abstract/sector_%.lib: $(call stamps,flow/sector/abstract.tcl $(SECTOR_COMMON)) $(SECTOR)/place.odb
	$(call sector_stage,abstract,CORNER=$*,_$*)

$(SECTOR)/abstract/sector.lef: $(SECTOR)/abstract/sector_$(firstword $(SECTOR_CORNERS)).lib

# Every view in one folder, constraints by mode as sign-off reads them
SECTOR_DELIVERY := $(SECTOR)/handoff
SECTOR_DELIVERY_FILES := $(SECTOR_DELIVERY)/sector.gds $(SECTOR_DELIVERY)/sector_func.sdc $(SECTOR_DELIVERY)/sector_shift.sdc \
                         $(addprefix $(SECTOR_DELIVERY)/,$(notdir $(SECTOR_HANDOFF)))

sector-handoff: $(SECTOR_DELIVERY_FILES)

$(SECTOR_DELIVERY)/sector_%.sdc: $(call stamps,flow/sector/handoff.tcl $(SECTOR_COMMON)) $(SECTOR)/final.odb
	$(call sector_stage,handoff,MODE=$*,_$*)

$(SECTOR_DELIVERY)/sector.gds: $(SECTOR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(SECTOR_DELIVERY)/,$(notdir $(SECTOR_HANDOFF))): $(SECTOR_DELIVERY)/%: $(SECTOR)/views/%
	@mkdir -p $(dir $@)
	cp $< $@

sector-clean:
	rm -rf $(SECTOR)
