# ----------------------------------------------------------------------------
# power.mk  Power, cell origin and activity tables of a build
# ----------------------------------------------------------------------------

# POWER_BUILD is a build folder after make signoff; it is only read
POWER_BUILD   ?= build
POWER_OUT     ?= $(POWER_BUILD)/power
POWER_RESULTS  = $(POWER_BUILD)/flow/results/ihp-sg13g2/lualaba
POWER_SIGNOFF  = $(POWER_BUILD)/signoff/lualaba
POWER_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Databases in flow order; final is the ECO's layout
POWER_STAGES   = 1_synth 2_floorplan 3_place 4_cts 5_1_grt_unrepaired 5_1_grt_fixed \
                 5_1_grt_repaired 5_1_grt 5_2_route final
POWER_OPENROAD = openroad -exit -no_init -no_splash -threads 1

.PHONY: power-area

power-area: $(foreach stage,$(POWER_STAGES),$(POWER_OUT)/$(stage).cells.tsv)
	python3 scripts/power/tables.py --signoff $(POWER_SIGNOFF) --cells $(POWER_OUT) \
	  --stages "$(POWER_STAGES)" --sram-libs $(POWER_SRAM_LIB) > $(POWER_OUT)/tables.rst
	@echo "Tables in $(POWER_OUT)/tables.rst"

$(POWER_OUT)/%.cells.tsv: $(POWER_RESULTS)/base/%.odb scripts/power/cells.tcl
	@mkdir -p $(POWER_OUT)
	env POWER_ODB=$< POWER_CELLS=$@ $(POWER_OPENROAD) scripts/power/cells.tcl > $(POWER_OUT)/$*.log 2>&1

$(POWER_OUT)/final.cells.tsv: $(POWER_RESULTS)/eco/6_final.odb scripts/power/cells.tcl
	@mkdir -p $(POWER_OUT)
	env POWER_ODB=$< POWER_CELLS=$@ POWER_PINS=$(POWER_OUT)/final.pins.tsv \
	  $(POWER_OPENROAD) scripts/power/cells.tcl > $(POWER_OUT)/final.log 2>&1
