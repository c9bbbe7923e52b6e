# ============================================================================
# flat.mk : flat timing across both levels and the measured bus plan
# ============================================================================

FLAT_BUILD    := $(BUILD)/flat
FLAT_THREADS  := 4
FLAT_MODES    := func shift
FLAT_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Each level's netlist and SPEF as a sign-off run leaves them; flat-estimate
# writes the same files from the newest database of each level.
FLAT_TOP_RUN    ?= $(BUILD)/signoff/bodrum
FLAT_SECTOR_RUN ?= $(BUILD)/signoff/sector
FLAT_SRAM_LIB   ?= $(BUILD)/bodrum/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
# Inputs are named by absolute path, which no rule of the levels' fragments
# matches, so these targets never rebuild a level or its run-time views.
FLAT_INPUTS     := $(abspath $(FLAT_TOP_RUN)/layout/final.v $(FLAT_SECTOR_RUN)/layout/final.v $(FLAT_SRAM_LIB) \
                   $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_RUN)/parasitics/$(corner).spef \
                                                   $(FLAT_SECTOR_RUN)/parasitics/$(corner).spef))
FLAT_SCRIPTS    := scripts/flat_timing.tcl scripts/flat_budgets.tcl scripts/check_session.tcl \
                   constraints/bodrum_func.sdc constraints/bodrum_shift.sdc constraints/bodrum_ports.sdc

# The latest of a level's routed stages, so that a stale later stage of an
# earlier run is not taken
newest_database = $(firstword $(shell ls -t $(wildcard $(addprefix $(BUILD)/$(1)/,final.odb route.odb global_route.odb)) 2>/dev/null))
FLAT_TOP_DB     ?= $(call newest_database,bodrum)
FLAT_SECTOR_DB  ?= $(call newest_database,sector)

.PHONY: flat-timing flat-check flat-estimate bus-plan

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_BUILD)/flat_timing.txt
	@cat $<

# One sta session a mode and corner, four at a time, one thread each. A
# missing file, a netlist that does not link or unannotated nets fail it.
$(FLAT_BUILD)/flat_timing.txt: $(FLAT_INPUTS) $(call stamps,$(FLAT_SCRIPTS))
	@mkdir -p $(FLAT_BUILD)
	@printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(FLAT_THREADS) -I{} sh -c \
	    'session={}; start=$$(date +%s); \
	     FLAT_MODE=$${session%%_*} FLAT_CORNER=$${session#*_} FLAT_OUT=$(FLAT_BUILD)/{} \
	     FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_SECTOR_RUN=$(FLAT_SECTOR_RUN) FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
	     sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/{}.log 2>&1; \
	     code=$$?; echo "flat: {} took $$(( $$(date +%s) - start )) s, exit $$code"; \
	     [ $$code -eq 0 ] || { tail -5 $(FLAT_BUILD)/{}.log; exit 1; }'
	@{ echo "top    $$(cat $(FLAT_TOP_RUN)/source.txt 2>/dev/null || echo $(FLAT_TOP_RUN))"; \
	   echo "sector $$(cat $(FLAT_SECTOR_RUN)/source.txt 2>/dev/null || echo $(FLAT_SECTOR_RUN))"; \
	   for session in $(FLAT_SESSIONS); do echo; cat $(FLAT_BUILD)/$$session/summary.txt; done; } > $@.new
	@mv $@.new $@

# The verdict: no failing endpoint inside the design and every sector
# budget held, in every mode and corner
flat-check: $(FLAT_BUILD)/flat_timing.txt
	@grep "verdict" $<
	@! grep -q "verdict FAIL" $<

# Provisional inputs from the newest databases, global-route estimates
# until a level is routed
flat-estimate:
	@test -n "$(FLAT_TOP_DB)" -a -n "$(FLAT_SECTOR_DB)" || { echo "flat: no database of either level"; exit 1; }
	@mkdir -p $(FLAT_BUILD)
	@for corner in $(FLAT_CORNERS); do \
	    for level in sector:$(FLAT_SECTOR_DB) bodrum:$(FLAT_TOP_DB); do \
	        echo "flat: estimate $${level%%:*} $$corner from $${level#*:}"; \
	        FLAT_LEVEL=$${level%%:*} FLAT_DB=$${level#*:} FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD)/provisional/$${level%%:*} \
	            openroad -no_init -no_splash -threads 2 -exit scripts/flat_estimate.tcl \
	            > $(FLAT_BUILD)/estimate_$${level%%:*}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	@cat $(FLAT_BUILD)/provisional/*/source.txt

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

# The sector pass measures its feedthroughs, the top pass every bus between
# the levels on the newest top database.
bus-plan: $(FLAT_BUILD)/bus/bus_plan.txt
	@cat $<

$(FLAT_BUILD)/bus/feedthroughs.tsv: $(abspath $(FLAT_SECTOR_DB)) $(call stamps,scripts/flat_bus_plan.tcl)
	@mkdir -p $(dir $@)
	BUS_LEVEL=sector BUS_DB=$(FLAT_SECTOR_DB) BUS_OUT=$(dir $@) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/flat_bus_plan.tcl > $(FLAT_BUILD)/bus/sector.log 2>&1 \
	    || { tail -5 $(FLAT_BUILD)/bus/sector.log; exit 1; }

$(FLAT_BUILD)/bus/bus_plan.txt: $(abspath $(FLAT_TOP_DB)) $(FLAT_BUILD)/bus/feedthroughs.tsv $(call stamps,scripts/flat_bus_plan.tcl)
	BUS_LEVEL=bodrum BUS_DB=$(FLAT_TOP_DB) BUS_OUT=$(dir $@) BUS_FEEDTHROUGHS=$(FLAT_BUILD)/bus/feedthroughs.tsv \
	    openroad -no_init -no_splash -threads 1 -exit scripts/flat_bus_plan.tcl > $(FLAT_BUILD)/bus/top.log 2>&1 \
	    || { tail -5 $(FLAT_BUILD)/bus/top.log; exit 1; }
