# ============================================================================
# verify.mk : four-state run and scan shift simulation
# ============================================================================

VERIFY_BUILD  := $(BUILD)/verify
SCAN_SECTOR   ?= $(BUILD)/sector/place.odb
SCAN_BODRUM   ?= $(BUILD)/bodrum/place.odb
SCAN_TIMEOUT  ?= 3600

.PHONY: four-state scan-shift scan-shift-sector

# Icarus from an unknown power-up: no control output may be X or Z after reset
four-state:
	scripts/four_state.sh --out $(VERIFY_BUILD)/four_state

# Every chain of both levels, the top with the sector netlist in place of
# its black boxes. SCAN_SECTOR and SCAN_BODRUM take a database or a netlist,
# for example build/sector/final.v once the levels are routed.
scan-shift:
	python3 scripts/scan_shift.py --sector $(SCAN_SECTOR) --bodrum $(SCAN_BODRUM) \
	    --out $(VERIFY_BUILD)/scan --timeout $(SCAN_TIMEOUT)

scan-shift-sector:
	python3 scripts/scan_shift.py --sector $(SCAN_SECTOR) --out $(VERIFY_BUILD)/scan --timeout $(SCAN_TIMEOUT)
