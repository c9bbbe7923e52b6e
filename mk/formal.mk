# ============================================================================
# formal.mk : Yosys proofs of mutant survivors and their contracts
# ============================================================================

FORMAL_OUT    := $(BUILD)/formal
FORMAL_PROOFS := image_loaded_reset slice_valid_stuck map_flag_reset flag_read sector_feed run_reset

.PHONY: formal

# Every proof runs, one at a time, and the target fails if any of them
# fails. A proof passes only when yosys ends without an error, and a
# witness that is not reached, an induction that does not close or a
# solver time-out is an error.
formal:
	@mkdir -p $(FORMAL_OUT)
	@failed=0; \
	 for proof in $(FORMAL_PROOFS); do \
	     start=$$(date +%s.%N); \
	     if FORMAL_OUT=$(FORMAL_OUT) yosys -q -l $(FORMAL_OUT)/$$proof.log -c tests/formal/$$proof.tcl \
	            > $(FORMAL_OUT)/$$proof.out 2>&1; \
	     then verdict=pass; else verdict=FAIL; failed=1; fi; \
	     seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	     printf "%-20s %-5s %6.2f s\n" $$proof $$verdict $$seconds; \
	     if [ $$verdict = FAIL ]; then tail -n 3 $(FORMAL_OUT)/$$proof.out; fi; \
	 done; \
	 exit $$failed
