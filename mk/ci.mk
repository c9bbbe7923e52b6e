# ============================================================================
# ci.mk : the checks that run on every landing
# ============================================================================

CI_OUT      := $(BUILD)/signoff
CI_THREADS  := 6
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: test ci-function ci-function-bodrum ci-function-sector ci-flow ci-early-sector ci-early-bodrum

test: ci-function ci-flow vectors-check formal antenna-gds-test

ci-function: ci-function-bodrum ci-function-sector

# RTL checks of each level: locked limits, design description, bench and mutants
ci-function-bodrum:
	signoff run signoff/bodrum.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/ci-function-bodrum

ci-function-sector:
	signoff run signoff/sector.toml --only $(CI_FUNCTION) -j $(CI_THREADS) --out $(CI_OUT)/ci-function-sector

# Sector through global placement, held to the plan, then both levels' constraints
ci-flow: ci-early-sector ci-early-bodrum
	$(MAKE) --no-print-directory sector-check CHECK_DB=$(BUILD)/sector/place_global.odb
	$(MAKE) --no-print-directory bodrum-check-floorplan

ci-early-sector: $(BUILD)/sector/place_global.odb
	signoff run signoff/sector.toml --early $(BUILD)/sector/place_global.odb -j $(CI_THREADS) --out $(CI_OUT)/ci-early-sector

# The top is placed with the abstract of the placed sector.
ci-early-bodrum: ci-early-sector
	$(MAKE) --no-print-directory sector-abstract
	$(MAKE) --no-print-directory $(BUILD)/bodrum/place.odb
	signoff run signoff/bodrum.toml --early $(BUILD)/bodrum/place.odb -D sector_views=$(BUILD)/sector/abstract -j $(CI_THREADS) --out $(CI_OUT)/ci-early-bodrum
