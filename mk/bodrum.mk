# ============================================================================
# bodrum.mk : top-level synthesis and placement targets
# ============================================================================

BODRUM_BUILD    := $(BUILD)/bodrum
BODRUM_KIT      := $(BODRUM_BUILD)/kit
# The sector's routed views once its flow has written them, else its placed
# abstract (CI). Chosen when make starts, so a sector built in the same call
# is not seen: build the sector's views first.
SECTOR_ABSTRACT ?= $(if $(wildcard $(BUILD)/sector/views/sector.lef),$(BUILD)/sector/views,$(BUILD)/sector/abstract)
# Every openroad session of the top, the bus plan and the flat estimate
# included, reads the sector's views from here (flow/bodrum/settings.tcl).
export SECTOR_ABSTRACT
BODRUM_RTL      ?= $(addprefix rtl/,bodrum.sv map_input.sv shape_classifier.sv template_ram.sv \
                   topology_unit.sv ahb_slave.sv register_block.sv reset_sync.sv sync_bit.sv \
                   sync_bit_reset.sv clock_gate.sv)
BODRUM_THREADS  := 4

BODRUM_SRAM     := sky130_sram_1kbyte_1rw1r_8x1024_8
BODRUM_VIEWS    := $(BODRUM_KIT)/$(BODRUM_SRAM).lib $(BODRUM_KIT)/$(BODRUM_SRAM).lef $(BODRUM_KIT)/sector.lef
BODRUM_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The sector's views and GDS are named by absolute path, which no rule of
# sector.mk matches, so a top target redoes its stages when they change and
# never rebuilds the sector.
SECTOR_GDS      ?= $(BUILD)/sector/final.gds
SECTOR_VIEWS    := $(abspath $(SECTOR_ABSTRACT)/sector.lef $(BODRUM_CORNERS:%=$(SECTOR_ABSTRACT)/sector_%.lib))
SECTOR_LAYOUT   := $(abspath $(SECTOR_GDS))
BODRUM_SDC      := constraints/bodrum_func.sdc constraints/bodrum_shift.sdc constraints/bodrum_ports.sdc
BODRUM_COMMON   := $(call stamps,flow/bodrum/settings.tcl flow/bodrum/views.tcl flow/common/session.tcl $(BODRUM_SDC)) \
                   $(BODRUM_VIEWS) $(SECTOR_VIEWS)
BODRUM_ROUTED   := $(call stamps,flow/bodrum/corners.tcl flow/common/corners.tcl) $(BODRUM_COMMON)

# A stage runs in its own openroad session, reads the previous stage's
# database and writes its own, and keeps its log and run time.
define bodrum_stage
	@mkdir -p $(BODRUM_BUILD)/logs
	@echo "bodrum: $(1)"
	@start=$$(date +%s); \
	SECTOR_ABSTRACT=$(SECTOR_ABSTRACT) SECTOR_GDS=$(SECTOR_GDS) BODRUM_BUILD=$(BODRUM_BUILD) $(2) \
	    openroad -no_init -no_splash -threads $(BODRUM_THREADS) -exit flow/bodrum/$(1).tcl \
	    > $(BODRUM_BUILD)/logs/$(1)$(3).log 2>&1 || { tail -25 $(BODRUM_BUILD)/logs/$(1)$(3).log; exit 1; }; \
	echo "bodrum: $(1)$(3) took $$(( $$(date +%s) - start )) s" | tee -a $(BODRUM_BUILD)/logs/times.txt
endef

.PHONY: bodrum-kit bodrum-synth bodrum-floorplan bodrum-power bodrum-scan bodrum-place-global \
        bodrum-repair bodrum-place bodrum-report bodrum-check-floorplan bodrum-check-routed bodrum-cts bodrum-global-route \
        bodrum-route bodrum-route-repair bodrum-final bodrum-gds bodrum-views bodrum-routed-report \
        bodrum-power-sources bodrum-clock-report bodrum-detour-report

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

bodrum-kit: $(BODRUM_VIEWS)

$(BODRUM_KIT)/$(BODRUM_SRAM).lib $(BODRUM_KIT)/$(BODRUM_SRAM).lef &: $(call stamps,flow/bodrum/sram_views.sh flow/bodrum/antenna_lef.sh)
	flow/bodrum/sram_views.sh $(BODRUM_KIT)

$(BODRUM_KIT)/sector.lef: $(abspath $(SECTOR_ABSTRACT)/sector.lef) $(call stamps,flow/bodrum/antenna_lef.sh)
	flow/bodrum/antenna_lef.sh $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

bodrum-synth: $(BODRUM_BUILD)/synth/1_2_yosys.v

BODRUM_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/bodrum/config.mk \
              WORK_HOME=$(abspath $(BODRUM_BUILD)/orfs) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(BODRUM_THREADS) \
              BODRUM_RTL="$(abspath $(BODRUM_RTL))" BODRUM_KIT=$(abspath $(BODRUM_KIT)) \
              SECTOR_ABSTRACT=$(abspath $(SECTOR_ABSTRACT))

$(BODRUM_BUILD)/synth/1_2_yosys.v: $(call stamps,$(BODRUM_RTL) flow/bodrum/config.mk $(BODRUM_SDC)) \
                                   $(BODRUM_VIEWS) $(SECTOR_VIEWS)
	@mkdir -p $(BODRUM_BUILD)/logs $(dir $@)
	@echo "bodrum: synth"
	@start=$$(date +%s); rm -rf $(BODRUM_BUILD)/orfs; \
	$(BODRUM_ORFS) synth > $(BODRUM_BUILD)/logs/synth.log 2>&1 \
	    || { tail -25 $(BODRUM_BUILD)/logs/synth.log; exit 1; }; \
	echo "bodrum: synth took $$(( $$(date +%s) - start )) s" | tee -a $(BODRUM_BUILD)/logs/times.txt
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

$(BODRUM_BUILD)/floorplan.odb: $(call stamps,flow/bodrum/floorplan.tcl flow/common/pins.tcl) $(BODRUM_COMMON) \
                               $(BODRUM_BUILD)/synth/1_2_yosys.v
	$(call bodrum_stage,floorplan)

$(BODRUM_BUILD)/power.odb: $(call stamps,flow/bodrum/power.tcl) $(BODRUM_COMMON) $(BODRUM_BUILD)/floorplan.odb
	$(call bodrum_stage,power)

$(BODRUM_BUILD)/scan.odb: $(call stamps,flow/bodrum/scan.tcl flow/bodrum/chains.tcl flow/common/scan.tcl) \
                          $(BODRUM_COMMON) \
                          $(BODRUM_BUILD)/power.odb
	$(call bodrum_stage,scan)

$(BODRUM_BUILD)/place_global.odb: $(call stamps,flow/bodrum/place_global.tcl flow/bodrum/chains.tcl flow/common/scan.tcl) \
                                  $(BODRUM_COMMON) \
                                  $(BODRUM_BUILD)/scan.odb
	$(call bodrum_stage,place_global)

$(BODRUM_BUILD)/repair.odb: $(call stamps,flow/bodrum/repair.tcl flow/common/repair.tcl) $(BODRUM_COMMON) \
                            $(BODRUM_BUILD)/place_global.odb
	$(call bodrum_stage,repair)

$(BODRUM_BUILD)/place.odb: $(call stamps,flow/bodrum/place_detail.tcl) $(BODRUM_COMMON) \
                           $(BODRUM_BUILD)/repair.odb
	$(call bodrum_stage,place_detail)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

bodrum-report: $(BODRUM_BUILD)/place.odb $(call stamps,flow/bodrum/report.tcl)
	$(call bodrum_stage,report,QT_QPA_PLATFORM=offscreen)
	@cat $(BODRUM_BUILD)/reports/place_summary.txt

bodrum-check-floorplan: $(BODRUM_BUILD)/place.odb $(call stamps,flow/bodrum/check_floorplan.tcl)
	$(call bodrum_stage,check_floorplan,ODB=$(BODRUM_BUILD)/place.odb)
	@tail -2 $(BODRUM_BUILD)/logs/check_floorplan.log

# The same check on the routed top, which also reads every met5 signal wire
bodrum-check-routed: $(BODRUM_BUILD)/final.odb $(call stamps,flow/bodrum/check_floorplan.tcl)
	$(call bodrum_stage,check_floorplan,ODB=$(BODRUM_BUILD)/final.odb,_final)
	@tail -3 $(BODRUM_BUILD)/logs/check_floorplan_final.log

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

bodrum-cts:          $(BODRUM_BUILD)/cts.odb
bodrum-global-route: $(BODRUM_BUILD)/global_route.odb
bodrum-route:        $(BODRUM_BUILD)/route.odb
bodrum-route-repair: $(BODRUM_BUILD)/route_repair_3.odb
bodrum-final:        $(BODRUM_BUILD)/final.odb
bodrum-gds:          $(BODRUM_BUILD)/final.gds

$(BODRUM_BUILD)/cts.odb: $(call stamps,flow/bodrum/cts.tcl flow/common/repair.tcl) $(BODRUM_ROUTED) $(BODRUM_BUILD)/place.odb
	$(call bodrum_stage,cts)

$(BODRUM_BUILD)/global_route.odb: $(call stamps,flow/bodrum/global_route.tcl) $(BODRUM_ROUTED) \
                                  $(BODRUM_BUILD)/cts.odb
	$(call bodrum_stage,global_route)

$(BODRUM_BUILD)/route.odb: $(call stamps,flow/bodrum/route.tcl) $(BODRUM_ROUTED) \
                           $(BODRUM_BUILD)/global_route.odb
	$(call bodrum_stage,route)

$(BODRUM_BUILD)/route_markers.odb: $(call stamps,flow/bodrum/route_markers.tcl flow/bodrum/eco.tcl) \
                                   $(BODRUM_ROUTED) $(BODRUM_BUILD)/route.odb
	$(call bodrum_stage,route_markers)

$(BODRUM_BUILD)/route_parasitics/ss_100C_1v60.spef: $(call stamps,flow/bodrum/route_extract.tcl) \
                                                    $(BODRUM_ROUTED) \
                                                    $(BODRUM_BUILD)/route_markers.odb
	$(call bodrum_stage,route_extract)

$(BODRUM_BUILD)/route_edit.odb: $(call stamps,flow/bodrum/route_repair.tcl flow/bodrum/eco.tcl) \
                                $(BODRUM_ROUTED) \
                                $(BODRUM_BUILD)/route_markers.odb $(BODRUM_BUILD)/route_parasitics/ss_100C_1v60.spef
	$(call bodrum_stage,route_repair)

$(BODRUM_BUILD)/route_repair.odb: $(call stamps,flow/bodrum/route_eco.tcl flow/bodrum/eco.tcl) $(BODRUM_ROUTED) \
                                  $(BODRUM_BUILD)/route_edit.odb
	$(call bodrum_stage,route_eco)

# Diodes for the nets that break the antenna rule after the first round
$(BODRUM_BUILD)/route_antenna.odb: $(call stamps,flow/bodrum/route_antenna.tcl flow/bodrum/eco.tcl) $(BODRUM_ROUTED) \
                                   $(BODRUM_BUILD)/route_repair.odb
	$(call bodrum_stage,route_antenna)

# A buffer between each input port and the logic that it reaches directly
$(BODRUM_BUILD)/route_ports.odb: $(call stamps,flow/bodrum/route_ports.tcl flow/bodrum/eco.tcl) $(BODRUM_ROUTED) \
                                 $(BODRUM_BUILD)/route_antenna.odb
	$(call bodrum_stage,route_ports)

# A later round of repair: parasitics of the round before's routed result
# with its diodes ($(2)), repair with the round's settings ($(3)), routing of
# the changed nets and diodes for what they left over the rule
define repair_round
$$(BODRUM_BUILD)/route_parasitics_$(1)/ss_100C_1v60.spef: $$(call stamps,flow/bodrum/route_extract.tcl) \
        $$(BODRUM_ROUTED) $$(BODRUM_BUILD)/$(2)
	$$(call bodrum_stage,route_extract,ROUTE_INPUT=$(2) ROUTE_PARASITICS=route_parasitics_$(1),_$(1))

$$(BODRUM_BUILD)/route_edit_$(1).odb: $$(call stamps,flow/bodrum/route_repair.tcl flow/bodrum/eco.tcl) \
        $$(BODRUM_ROUTED) $$(BODRUM_BUILD)/$(2) $$(BODRUM_BUILD)/route_parasitics_$(1)/ss_100C_1v60.spef
	$$(call bodrum_stage,route_repair,ROUTE_INPUT=$(2) ROUTE_PARASITICS=route_parasitics_$(1) $(3) ROUTE_OUTPUT=route_edit_$(1).odb,_$(1))

$$(BODRUM_BUILD)/route_repair_$(1).odb: $$(call stamps,flow/bodrum/route_eco.tcl flow/bodrum/eco.tcl) $$(BODRUM_ROUTED) \
        $$(BODRUM_BUILD)/route_edit_$(1).odb
	$$(call bodrum_stage,route_eco,ROUTE_INPUT=route_edit_$(1).odb ROUTE_OUTPUT=route_repair_$(1).odb,_$(1))

$$(BODRUM_BUILD)/route_antenna_$(1).odb: $$(call stamps,flow/bodrum/route_antenna.tcl flow/bodrum/eco.tcl) $$(BODRUM_ROUTED) \
        $$(BODRUM_BUILD)/route_repair_$(1).odb
	$$(call bodrum_stage,route_antenna,ROUTE_INPUT=route_repair_$(1).odb ROUTE_OUTPUT=route_antenna_$(1).odb,_$(1))
endef

# Second round, on the first round's result with its port buffers. The later
# rounds keep 0.1 ns of setup in hand: the flow read 30 ps more slack than
# sign-off on the map_bcid path into the topology counters' clock gate, and
# each round's reroute and diodes moved it by up to 40 ps.
ROUTE_REPAIR_2 := ROUTE_HOLD_MARGIN=0.08 ROUTE_SETUP_MARGIN=0.1 ROUTE_SPLIT_AT=midway ROUTE_LOAD_SPLIT=1 ROUTE_DETOUR_REACH=300
$(eval $(call repair_round,2,route_ports.odb,$(ROUTE_REPAIR_2)))

# Third round, the second's repair again: on the top of c172626 the second
# round read +0.080 ns of hold at ff, and its reroute and diodes left 13 hold
# misses at ff (-0.033 ns) and one setup miss at ss (-0.028 ns), on the
# flow's extraction and sign-off's alike. It splits no clock net: on that
# top it split the leaf net at the north-east corner of SRAM 2 a third time,
# where the incremental route ends congested, and a data net rerouted there
# ran 827 um round (1.272 ns of slew at ss on wire3725/A). It moves a leaf
# buffer to its loads instead, where they stand together far from it.
ROUTE_REPAIR_3 := ROUTE_HOLD_MARGIN=0.08 ROUTE_SETUP_MARGIN=0.1 ROUTE_SPLIT_AT=none ROUTE_LEAF_MOVE=1 ROUTE_LOAD_SPLIT=1 ROUTE_DETOUR_REACH=300
$(eval $(call repair_round,3,route_antenna_2.odb,$(ROUTE_REPAIR_3)))

$(BODRUM_BUILD)/final.odb $(BODRUM_BUILD)/final.def $(BODRUM_BUILD)/final.v &: $(call stamps,flow/bodrum/finish.tcl) \
                                                                               $(BODRUM_ROUTED) \
                                                                               $(BODRUM_BUILD)/route_antenna_3.odb
	$(call bodrum_stage,finish)

$(BODRUM_BUILD)/final.gds: $(call stamps,flow/bodrum/gds.sh flow/bodrum/gds.py) \
                           $(BODRUM_BUILD)/final.def $(BODRUM_VIEWS) $(SECTOR_LAYOUT)
	@echo "bodrum: gds"
	@start=$$(date +%s); \
	flow/bodrum/gds.sh $(BODRUM_BUILD) $(SECTOR_GDS) > $(BODRUM_BUILD)/logs/gds.log 2>&1 \
	    || { tail -25 $(BODRUM_BUILD)/logs/gds.log; exit 1; }; \
	echo "bodrum: gds took $$(( $$(date +%s) - start )) s" | tee -a $(BODRUM_BUILD)/logs/times.txt

# Routed timing, drop, picture and supply feed points
bodrum-routed-report: $(BODRUM_BUILD)/final.odb $(call stamps,flow/bodrum/report.tcl)
	$(call bodrum_stage,report,QT_QPA_PLATFORM=offscreen STAGE=final,_final)
	@cat $(BODRUM_BUILD)/reports/final_summary.txt

# The feed points that sign-off's IR analysis reads, against the routed
# grid's strap ends
bodrum-power-sources: bodrum-routed-report
	python3 flow/bodrum/check_power_sources.py signoff/bodrum.toml $(BODRUM_BUILD)/reports/power_sources.toml

# Clock arrivals at the port registers and slow clock nets, routed top
bodrum-clock-report: $(BODRUM_BUILD)/final.odb $(call stamps,flow/bodrum/clock_report.tcl)
	$(call bodrum_stage,clock_report,STAGE=final)

# Nets whose routing guides reach far beyond their pins, on the database of
# DETOUR_STAGE (global_route unless given)
DETOUR_STAGE ?= global_route
bodrum-detour-report: $(BODRUM_BUILD)/$(DETOUR_STAGE).odb $(call stamps,flow/bodrum/detour_report.tcl)
	$(call bodrum_stage,detour_report,STAGE=$(DETOUR_STAGE),_$(DETOUR_STAGE))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

BODRUM_HANDOFF := $(BODRUM_BUILD)/handoff
BODRUM_HANDOFF_FILES := $(BODRUM_HANDOFF)/bodrum.gds $(BODRUM_HANDOFF)/bodrum.lef $(BODRUM_HANDOFF)/bodrum.v \
                        $(BODRUM_HANDOFF)/bodrum_func.sdc $(BODRUM_HANDOFF)/bodrum_shift.sdc \
                        $(BODRUM_CORNERS:%=$(BODRUM_HANDOFF)/bodrum_%.lib) \
                        $(BODRUM_CORNERS:%=$(BODRUM_HANDOFF)/bodrum_%.spef)

bodrum-views: $(BODRUM_HANDOFF_FILES)

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
$(BODRUM_HANDOFF)/bodrum_%.lib $(BODRUM_HANDOFF)/bodrum_%.spef &: $(call stamps,flow/bodrum/handoff.tcl) \
                                                                  $(BODRUM_ROUTED) \
                                                                  $(BODRUM_BUILD)/final.odb
	$(call bodrum_stage,handoff,CORNER=$*,_$*)

$(BODRUM_HANDOFF)/bodrum.lef $(BODRUM_HANDOFF)/bodrum.v: $(BODRUM_HANDOFF)/bodrum_ss_100C_1v60.lib

$(BODRUM_HANDOFF)/bodrum_%.sdc: $(call stamps,flow/bodrum/handoff.tcl) $(BODRUM_ROUTED) \
                                $(BODRUM_BUILD)/final.odb
	$(call bodrum_stage,handoff,MODE=$*,_$*)

$(BODRUM_HANDOFF)/bodrum.gds: $(BODRUM_BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
