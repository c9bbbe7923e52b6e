# ============================================================================
# antenna_gds.mk : antenna ratios on each level's GDS, macros included
# ============================================================================

ANTENNA_OUT     := $(BUILD)/antenna_gds
ANTENNA_THREADS := 4
ANTENNA_RUN      = python3 scripts/antenna_gds.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-gds-test sector-antenna-gds bodrum-antenna-gds

# The check on two small layouts drawn by tests/cases/antenna_cases.py: it
# must fail the bad one with exactly the two gates that the script
# describes (tests/cases/antenna_expected_bad.tsv), and pass the good one.
antenna-gds-test:
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE, a Python with KLayout's module, is not set))
	@mkdir -p $(ANTENNA_OUT)/test
	$(PYTHON_EXE) tests/cases/antenna_cases.py bad $(ANTENNA_OUT)/test/bad.gds
	$(PYTHON_EXE) tests/cases/antenna_cases.py good $(ANTENNA_OUT)/test/good.gds
	! $(ANTENNA_RUN) --gds $(ANTENNA_OUT)/test/bad.gds --top antenna_cases --out $(ANTENNA_OUT)/test/bad
	grep -qx "antenna-gds: FAIL" $(ANTENNA_OUT)/test/bad/report.txt
	diff tests/cases/antenna_expected_bad.tsv $(ANTENNA_OUT)/test/bad/report.tsv
	$(ANTENNA_RUN) --gds $(ANTENNA_OUT)/test/good.gds --top antenna_cases --out $(ANTENNA_OUT)/test/good
	@echo "antenna-gds-test: the check failed the bad cases as expected and passed the good ones"

# The routed levels: the GDS is named, not made, so the check never
# rebuilds a level; make sector-gds or bodrum-gds first. The gates over the
# limit are then named by the instance that holds them in the level's final
# database (report_named.tsv), and the target fails if the check did.
ANTENNA_NAMES = if [ -s $(ANTENNA_OUT)/$(1)/report.tsv ]; then \
	    ANTENNA_ODB=$(BUILD)/$(1)/final.odb ANTENNA_TSV=$(ANTENNA_OUT)/$(1)/report.tsv \
	    openroad -exit -no_splash scripts/antenna_gds_names.tcl > $(ANTENNA_OUT)/$(1)/names.log 2>&1 || status=1; fi

sector-antenna-gds:
	@status=0; $(ANTENNA_RUN) --gds $(BUILD)/sector/final.gds --top sector --out $(ANTENNA_OUT)/sector || status=1; \
	$(call ANTENNA_NAMES,sector); exit $$status

bodrum-antenna-gds:
	@status=0; $(ANTENNA_RUN) --gds $(BUILD)/bodrum/final.gds --top bodrum --out $(ANTENNA_OUT)/bodrum || status=1; \
	$(call ANTENNA_NAMES,bodrum); exit $$status
