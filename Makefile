# ----------------------------------------------------------------------------
# Makefile  Lualaba-TRK build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/lualaba.toml
RESULTS := $(BUILD)/flow/results/ihp-sg13g2/lualaba/base

.PHONY: all ci check-design early count picture clean

all: ci

include flow/flow.mk
include tb/tb.mk
include model/model.mk

# ============================================================================
# Checks run by CI
# ============================================================================

# Lock, design, bench and mutants; misses listed in signoff/pending leave
# the verdict OPEN, anything else fails
check-design:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff_design

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb -j 4 --out $(BUILD)/signoff_early

# The sign-off checks run beside the flow, which takes eight cores
ci:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory check-design > $(BUILD)/ci_design.log 2>&1 & design=$$!; \
	status=0; \
	$(MAKE) --no-print-directory model-test place early floorplan-check || status=1; \
	wait $$design || status=1; \
	cat $(BUILD)/ci_design.log; \
	exit $$status

# ============================================================================
# Records
# ============================================================================

count:
	scripts/count_cells.sh 3
	scripts/count_cells.sh 4

clean:
	rm -rf $(BUILD)/*

# Small layout picture of the placed database
picture: place
	env LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_BOXES=$(BUILD)/layout_boxes.txt \
	    openroad -exit -no_init scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(BUILD)/layout_boxes.txt -rd png=runs/placed.png
