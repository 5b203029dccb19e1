# ----------------------------------------------------------------------------
# Makefile  Lualaba-TRK build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
CONFIG  := signoff/lualaba.toml
RESULTS := $(BUILD)/flow/results/ihp-sg13g2/lualaba/base

.PHONY: all ci check-design early signoff own-checks count count-units picture routed-picture gds-picture clean

all: ci

# The final layout is the ECO variant of the flow
FINAL_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/lualaba/eco
GATE_NETLIST  := $(FINAL_RESULTS)/6_final.v
FIGURES_ODB   := $(FINAL_RESULTS)/6_final.odb
GDS_IN        := $(abspath $(FINAL_RESULTS)/6_final.gds)
GDS_OUT       := $(abspath $(FINAL_RESULTS)/lualaba.gds)

include flow/flow.mk
include flow/gds.mk
include tb/tb.mk
include tb/gate.mk
include model/model.mk
include scripts/figures.mk
include scripts/congestion.mk
include flow/views.mk
include scripts/equiv/equiv.mk
include scripts/power/power.mk
include scripts/antenna.mk
include flow/spares.mk
include flow/eco_metal.mk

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
	$(MAKE) --no-print-directory model-test equiv equiv-selftest spef-split-selftest unit-benches bist-fault place early floorplan-check || status=1; \
	wait $$design || status=1; \
	cat $(BUILD)/ci_design.log; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# Everything from a clean checkout: the flow to the routed database, the
# ECO rounds, the sealed and filled GDS, the whole sign-off run with its
# record of figures, the project's own checks on the final layout, and the
# hand-off views.
# The checks that read only the netlist, and the strict antenna probe of
# the GDS, run beside the sign-off; the figures read its extraction and IR
# results, so they come after it. Every part runs; the target fails at the
# end if one of them failed.
NETLIST_CHECKS = scan-flush xcheck bist-netlist

signoff:
	@mkdir -p $(BUILD); \
	status=0; \
	$(MAKE) --no-print-directory eco final-gds || exit 1; \
	( failed=0; \
	  for check in $(NETLIST_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL $$check"; failed=1; }; \
	  done; \
	  exit $$failed ) > $(BUILD)/netlist_checks.log 2>&1 & netlist=$$!; \
	$(MAKE) --no-print-directory antenna-strict > $(BUILD)/antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run $(CONFIG) -j 8 --record || status=1; \
	$(MAKE) --no-print-directory figures || { echo "OWN CHECK FAIL figures"; status=1; }; \
	$(MAKE) --no-print-directory -j 3 views pad-list || { echo "VIEWS FAIL"; status=1; }; \
	wait $$netlist || status=1; \
	cat $(BUILD)/netlist_checks.log; \
	wait $$antenna || { echo "OWN CHECK FAIL antenna-strict"; status=1; }; \
	cat $(BUILD)/antenna_strict.log; \
	exit $$status

# Own checks on the final layout, each one run whatever the others give
OWN_CHECKS = scan-flush xcheck bist-netlist figures antenna-strict

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Records
# ============================================================================

count:
	scripts/count_cells.sh 3
	scripts/count_cells.sh 4

# By unit, with the modules that the flow's synthesis keeps
count-units:
	scripts/count_cells.sh --units 3

clean:
	rm -rf $(BUILD)/*

# Small layout picture of the placed database
picture: place
	env LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_BOXES=$(BUILD)/layout_boxes.txt \
	    openroad -exit -no_init scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(BUILD)/layout_boxes.txt -rd png=runs/placed.png

# Small layout picture of the final database
routed-picture:
	env LAYOUT_ODB=$(FIGURES_ODB) LAYOUT_BOXES=$(BUILD)/layout_boxes_routed.txt \
	    openroad -exit -no_init scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_png.py -rd boxes=$(BUILD)/layout_boxes_routed.txt -rd png=runs/routed.png

# Picture of the final GDS with seal ring and fill. It reads GDS_OUT only
# and never builds it, so that a kept GDS can be drawn without the flow.
GDS_PNG ?= runs/gds.png

gds-picture:
	@test -s $(GDS_OUT) || { echo "gds-picture: no GDS at $(GDS_OUT)"; exit 1; }
	klayout -zz -r scripts/gds_png.py -rd gds=$(GDS_OUT) -rd png=$(GDS_PNG)
