# ============================================================================
# signoff.mk : full sign-off of both levels from a clean checkout
# ============================================================================

SIGNOFF_OUT     := $(BUILD)/signoff
# One check per 14 GB of memory, at most eight: with ten checks side by
# side on 47 GB the top's coverage build was killed for memory.
SIGNOFF_THREADS ?= $(shell awk '/^MemTotal/ {jobs = int($$2 / 14680064); print (jobs < 1) ? 1 : (jobs > 8 ? 8 : jobs)}' /proc/meminfo)

.PHONY: signoff signoff-sector signoff-bodrum handoff

# Views of both levels for chip integration. The top is made by a second
# make, which starts once the sector's routed views exist and so reads them
# in place of the placed abstract (SECTOR_ABSTRACT is chosen when make starts).
handoff: sector-views sector-handoff
	$(MAKE) --no-print-directory bodrum-views

# Both levels to GDS, the command at each level, then the project's own
# checks, the GDS antenna check of each level among them. The checks run one
# after the other, since flat timing reads the netlists and parasitics that
# the top's run leaves; each runs even when one before it failed, or when a
# level's verdict is FAIL (the clean-checkout run of 6f85a05 stopped after
# the top's verdict and ran none of them), and the target fails at the end
# if any did or a verdict is FAIL, naming them.
# Under this target alone a level's FAIL verdict does not stop the make;
# signoff-sector and signoff-bodrum on their own still fail on it.
SIGNOFF_VERDICT ?=
signoff: export SIGNOFF_VERDICT := -
signoff: signoff-bodrum
	@failed=""; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory scan-shift SCAN_SECTOR=$(SIGNOFF_OUT)/sector/layout/final.v \
	    SCAN_BODRUM=$(SIGNOFF_OUT)/bodrum/layout/final.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory flat-check FLAT_TOP_RUN=$(SIGNOFF_OUT)/bodrum \
	    FLAT_SECTOR_RUN=$(SIGNOFF_OUT)/sector || failed="$$failed flat-timing"; \
	grep -qx "views-check: PASS" $(VIEWS_CHECK_OUT)/report.txt 2>/dev/null || failed="$$failed views-check"; \
	$(MAKE) --no-print-directory sector-antenna-gds || failed="$$failed sector-antenna-gds"; \
	$(MAKE) --no-print-directory bodrum-antenna-gds || failed="$$failed bodrum-antenna-gds"; \
	for level in sector bodrum; do \
	    python3 -c 'import json, sys; verdict = json.load(open(sys.argv[2]))["verdict"]; print(sys.argv[1], "SIGNOFF", verdict); sys.exit(verdict in ("FAIL", "ERROR"))' \
	        $$level $(SIGNOFF_OUT)/$$level/report.json || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# The views check follows the command and, like it, does not stop the make
# under the signoff target, which names it at the end if it failed.
signoff-sector: sector-gds sector-views
	$(SIGNOFF_VERDICT)signoff run signoff/sector.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/sector
	$(SIGNOFF_VERDICT)$(VIEWS_CHECK_RUN)

# The top's levels check reads the sector's run, so the sector goes first.
# The top is built by a second make for the reason given at handoff, beside
# the sector's run. A die or grid change leaves the feed points in
# signoff/bodrum.toml stale, so they are compared with the routed grid first.
signoff-bodrum: sector-gds sector-views
	$(MAKE) --no-print-directory -j2 signoff-sector bodrum-gds
	$(MAKE) --no-print-directory bodrum-power-sources
	$(SIGNOFF_VERDICT)signoff run signoff/bodrum.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/bodrum
