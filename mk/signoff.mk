# ============================================================================
# signoff.mk : full sign-off of both levels from a clean checkout
# ============================================================================

SIGNOFF_OUT     := $(BUILD)/signoff
# One check per 14 GB of memory, at most eight: with ten checks side by
# side on 47 GB the top's coverage build was killed for memory.
SIGNOFF_THREADS ?= $(shell awk '/^MemTotal/ {jobs = int($$2 / 14680064); print (jobs < 1) ? 1 : (jobs > 8 ? 8 : jobs)}' /proc/meminfo)

.PHONY: signoff signoff-sector signoff-bodrum handoff

# Views of both levels for chip integration
handoff: $(BODRUM_HANDOFF_FILES) $(SECTOR_DELIVERY_FILES)

# Both levels to GDS, the command at each level, then the project's own checks
signoff: signoff-bodrum four-state flat-check
	$(MAKE) --no-print-directory scan-shift SCAN_SECTOR=$(SIGNOFF_OUT)/sector/layout/final.v \
	    SCAN_BODRUM=$(SIGNOFF_OUT)/bodrum/layout/final.v

signoff-sector: sector-gds sector-views
	signoff run signoff/sector.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/sector

# The top's levels check reads the sector's run, so the sector goes first.
signoff-bodrum: signoff-sector bodrum-gds
	signoff run signoff/bodrum.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/bodrum
