# ============================================================================
# Makefile : build, test and hand-off targets of Bodrum-CST
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 8

.PHONY: all test

all: test

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Rules name a source by its stamp, whose date moves only when the source's
# checksum does, so a fresh checkout or a touched file reruns nothing. Each
# rule lists its stamps ahead of the previous stage's product, so that a
# missing source stops make before an earlier stage is run for nothing.
STAMPS := $(BUILD)/.stamps
stamps  = $(patsubst %,$(STAMPS)/%.sha,$(1))
stamp_check = $(if $(1),$(error stamp: $(1)))

.PHONY: stamps-force

# The checksum runs in a $(shell) while make expands the recipe, and the
# line is marked +, so make -n and make -q also refresh every stamp, print
# nothing for it and then read its true date.
$(STAMPS)/%.sha: stamps-force
	+@$(call stamp_check,$(shell scripts/stamp.sh $* $@ 2>&1))

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one ordinary
# rule, so under a parallel make it ran two synthesis jobs into the same
# files, and one stopped on the other's half-written mem.json. Its make runs
# serially. Rules call it through a variable, since a recipe line that names
# $(MAKE) itself runs under make -n too.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile

include $(wildcard mk/*.mk)
