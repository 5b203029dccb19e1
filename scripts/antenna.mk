# ----------------------------------------------------------------------------
# antenna.mk  Strict antenna probe of the final GDS
# ----------------------------------------------------------------------------

# The kit's deck credits a diode to every gate of a net that has one at
# the end, even where only a higher metal joins it. The copy made here
# counts a layer's metal only while no diffusion is joined at that layer,
# as the sign-off's closing notes for the kit give it. The copy is made at
# run time in the build folder, and no kit file is kept here.
ANTENNA_GDS      ?= $(GDS_OUT)
ANTENNA_TOPCELL  ?= lualaba_chip
ANTENNA_BUILD    ?= $(abspath build/antenna_strict)
ANTENNA_THREADS  ?= 4
ANTENNA_ODB      ?= $(FIGURES_ODB)

PDK_ROOT         ?= /opt/pdk
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK      = $(ANTENNA_BUILD)/antenna_strict.drc
ANTENNA_REPORT    = $(ANTENNA_BUILD)/antenna_strict.lyrdb
ANTENNA_SCRIPTS   = scripts/figures

.PHONY: antenna-strict antenna-strict-read antenna-strict-selftest

# ============================================================================
# Strict deck
# ============================================================================

# Each edit must land exactly once, or the copy is not the strict deck
define antenna_deck
	@mkdir -p $(dir $(1))
	@test -s $(ANTENNA_KIT_DECKS)/antenna.drc || { echo "FAIL  no kit deck at $(ANTENNA_KIT_DECKS)/antenna.drc"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	     -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(1)
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  test "$$(grep -cF "$$edit" $(1))" = 1 || { echo "FAIL  the kit deck changed: '$$edit' is not in the copy once"; exit 1; }; \
	done
endef

# GDS, top cell, report, log
define antenna_run
	@test -s $(1) || { echo "FAIL  no GDS at $(1)"; exit 1; }
	@rm -f $(3)
	@echo "strict antenna deck on $(1), $(ANTENNA_THREADS) threads"
	@klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3) \
	  -rd threads=$(ANTENNA_THREADS) > $(4) 2>&1 || { tail -5 $(4); echo "FAIL  the deck stopped"; exit 1; }
	@test -s $(3) || { tail -5 $(4); echo "FAIL  the deck wrote no report"; exit 1; }
endef

antenna-strict:
	$(call antenna_deck,$(ANTENNA_DECK))
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOPCELL),$(ANTENNA_REPORT),$(ANTENNA_BUILD)/antenna_strict.log)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-strict-read

# Reads the last run's report again, and names the cell and input net of
# each gate over the limit from the final database, with its route on the
# gate's side at each metal step (antenna_nets.tcl)
antenna-strict-read:
	@rm -f $(ANTENNA_BUILD)/places.tsv $(ANTENNA_BUILD)/nets.txt
	@python3 $(ANTENNA_SCRIPTS)/antenna_strict.py --report $(ANTENNA_REPORT) --topcell $(ANTENNA_TOPCELL) \
	  --gates $(ANTENNA_BUILD)/gates.txt --places $(ANTENNA_BUILD)/places.tsv --line $(ANTENNA_BUILD)/antenna_strict.line; \
	status=$$?; \
	if grep -qv '^#' $(ANTENNA_BUILD)/places.tsv 2>/dev/null; then \
	  env PDK_ROOT=$(PDK_ROOT) ANTENNA_ODB=$(ANTENNA_ODB) ANTENNA_PLACES=$(ANTENNA_BUILD)/places.tsv \
	    ANTENNA_NETS=$(ANTENNA_BUILD)/nets.txt openroad -exit -no_init -no_splash -threads $(ANTENNA_THREADS) \
	    $(ANTENNA_SCRIPTS)/antenna_nets.tcl > $(ANTENNA_BUILD)/nets.log 2>&1 \
	  && echo "cells and nets in $(ANTENNA_BUILD)/nets.txt:" && sed -n '/^Largest/,$$p' $(ANTENNA_BUILD)/nets.txt \
	  || { tail -5 $(ANTENNA_BUILD)/nets.log; echo "FAIL  the gates' cells and nets were not found"; status=1; }; \
	fi; \
	exit $$status

# ============================================================================
# Self-test: a gate on a long Metal1 wire must fail, and a short one pass
# ============================================================================

ANTENNA_SELFTEST = $(ANTENNA_BUILD)/selftest

antenna-strict-selftest:
	$(call antenna_deck,$(ANTENNA_DECK))
	@mkdir -p $(ANTENNA_SELFTEST)
	@for case in long short; do \
	  klayout -b -r $(ANTENNA_SCRIPTS)/selftest_antenna.py -rd case=$$case -rd output=$(ANTENNA_SELFTEST)/$$case.gds \
	    > $(ANTENNA_SELFTEST)/$$case.plant.log 2>&1 || { cat $(ANTENNA_SELFTEST)/$$case.plant.log; exit 1; }; \
	done
	$(call antenna_run,$(ANTENNA_SELFTEST)/long.gds,selftest,$(ANTENNA_SELFTEST)/long.lyrdb,$(ANTENNA_SELFTEST)/long.log)
	@if python3 $(ANTENNA_SCRIPTS)/antenna_strict.py --report $(ANTENNA_SELFTEST)/long.lyrdb --topcell selftest \
	      --gates $(ANTENNA_SELFTEST)/long.gates --line $(ANTENNA_SELFTEST)/long.line > $(ANTENNA_SELFTEST)/long.out 2>&1; then \
	  echo "FAIL  long: the check passed on its bad input"; exit 1; \
	elif ! grep -q '^antenna_strict_worst_ratio .* FAIL ' $(ANTENNA_SELFTEST)/long.line 2>/dev/null; then \
	  echo "FAIL  long: the check stopped without judging"; cat $(ANTENNA_SELFTEST)/long.out; exit 1; \
	else \
	  echo "ok    long fails: $$(cat $(ANTENNA_SELFTEST)/long.line)"; \
	fi
	$(call antenna_run,$(ANTENNA_SELFTEST)/short.gds,selftest,$(ANTENNA_SELFTEST)/short.lyrdb,$(ANTENNA_SELFTEST)/short.log)
	@python3 $(ANTENNA_SCRIPTS)/antenna_strict.py --report $(ANTENNA_SELFTEST)/short.lyrdb --topcell selftest \
	    --gates $(ANTENNA_SELFTEST)/short.gates --line $(ANTENNA_SELFTEST)/short.line > $(ANTENNA_SELFTEST)/short.out 2>&1 \
	  || { echo "FAIL  short: the check failed on a gate under the limit"; cat $(ANTENNA_SELFTEST)/short.out; exit 1; }
	@echo "ok    short passes: $$(cat $(ANTENNA_SELFTEST)/short.line)"
	@echo "antenna-strict-selftest: the probe fails on its bad input"
