# ============================================================================
# views_check.mk : sector timing views against the routed layout
# ============================================================================

VIEWS_CHECK_VIEWS   ?= $(SECTOR)/views
VIEWS_CHECK_OUT     ?= $(BUILD)/views_check
VIEWS_CHECK_THREADS := 2
VIEWS_CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The views are named on the command line and not as prerequisites, so the
# check never rebuilds them; signoff-sector makes them first.
VIEWS_CHECK_RUN = python3 scripts/views_check.py --views $(VIEWS_CHECK_VIEWS) --out $(VIEWS_CHECK_OUT) \
                  --corners $(VIEWS_CHECK_CORNERS) --threads $(VIEWS_CHECK_THREADS)

.PHONY: views-check

views-check:
	$(VIEWS_CHECK_RUN)
