# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the final layout and the pad list
# ----------------------------------------------------------------------------

VIEWS_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT     := $(abspath $(VIEWS_MK_DIR)/..)
VIEWS_BUILD    ?= $(VIEWS_ROOT)/build/views
VIEWS_ODB      ?= $(FIGURES_ODB)
VIEWS_GDS      ?= $(GDS_OUT)
VIEWS_SPEF     ?= $(VIEWS_ROOT)/build/signoff/lualaba/parasitics
VIEWS_PAD_LIST ?= $(VIEWS_ROOT)/doc/pad_list.rst
VIEWS_SCRIPTS  := $(VIEWS_ROOT)/scripts/views
VIEWS_CELL     := lualaba_chip

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 1
VIEWS_ENV      = env VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_ODB=$(abspath $(VIEWS_ODB))

# ============================================================================
# Corners and modes
# ============================================================================

# Cell, pad and SRAM views of each corner as the flow settings name them,
# and the corner's role in the sign-off
VIEWS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS   = RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist

views_slow_1p08V_125C = slow     slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C
views_typ_1p20V_25C   = typical  typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C
views_fast_1p32V_m40C = fast     fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C

VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift bist

views_role    = $(word 1,$(views_$(1)))
views_liberty = $(VIEWS_CELL_LIB)/sg13g2_stdcell_$(word 2,$(views_$(1))).lib \
                $(VIEWS_CELL_LIB)/sg13g2_io_$(word 3,$(views_$(1))).lib \
                $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM_LIB)/$(macro)_$(word 4,$(views_$(1))).lib)

VIEWS_SDC_FILES = $(wildcard $(VIEWS_ROOT)/constraints/*.sdc)

# Log name, session. Each session writes its output beside the target,
# which is moved in place only once the session has ended well.
define views_session
	@mkdir -p $(VIEWS_BUILD)/logs
	@echo "views: $(1)"
	@start=$$(date +%s); \
	$(2) > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || { tail -n 5 $(VIEWS_BUILD)/logs/$(1).log; exit 1; }; \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views pad-list

VIEWS = $(VIEWS_BUILD)/$(VIEWS_CELL).gds \
        $(VIEWS_BUILD)/$(VIEWS_CELL).lef \
        $(VIEWS_BUILD)/$(VIEWS_CELL).v \
        $(VIEWS_BUILD)/$(VIEWS_CELL)_pg.v \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(VIEWS_CELL)_$(corner).lib) \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(VIEWS_CELL)_$(corner).spef) \
        $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/$(VIEWS_CELL)_$(mode).sdc)

views: $(VIEWS)
	@ls -l $(VIEWS)

# ============================================================================
# Inputs
# ============================================================================

$(VIEWS_ODB):
	@echo "views: no final database $@" >&2
	@exit 1

# The whole sign-off run extracts every corner
$(VIEWS_SPEF)/%.spef:
	@echo "views: no sign-off extraction $@. Run the whole sign-off (make signoff) first." >&2
	@exit 1

# ============================================================================
# Layout and netlist
# ============================================================================

# The GDS with seal ring and fill, from make final-gds
$(VIEWS_BUILD)/$(VIEWS_CELL).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_BUILD)/$(VIEWS_CELL).lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call views_session,abstract,$(VIEWS_ENV) VIEWS_OUTPUT=$@.part $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract.tcl)
	mv $@.part $@

# Both netlists come from one session
$(VIEWS_BUILD)/$(VIEWS_CELL)_pg.v: $(VIEWS_BUILD)/$(VIEWS_CELL).v

$(VIEWS_BUILD)/$(VIEWS_CELL).v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/netlist.tcl
	$(call views_session,netlist,$(VIEWS_ENV) VIEWS_NETLIST=$@.part \
	  VIEWS_POWER_NETLIST=$(VIEWS_BUILD)/$(VIEWS_CELL)_pg.v.part $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/netlist.tcl)
	mv $(VIEWS_BUILD)/$(VIEWS_CELL)_pg.v.part $(VIEWS_BUILD)/$(VIEWS_CELL)_pg.v
	mv $@.part $@

# ============================================================================
# Timing
# ============================================================================

# One session a corner, with only that corner's Liberty read, since a
# model written with several corners loaded takes the slow delays
$(VIEWS_BUILD)/$(VIEWS_CELL)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF)/%.spef $(VIEWS_SCRIPTS)/timing_model.tcl \
                                    $(VIEWS_SCRIPTS)/read_mode.tcl $(VIEWS_SDC_FILES)
	$(call views_session,timing_model_$*,$(VIEWS_ENV) VIEWS_LIBERTY="$(call views_liberty,$*)" \
	  VIEWS_SDC=constraints/lualaba_func.sdc VIEWS_CORNER=$* VIEWS_ROLE=$(call views_role,$*) \
	  VIEWS_SPEF=$(abspath $(VIEWS_SPEF)/$*.spef) VIEWS_OUTPUT=$@.part \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl)
	mv $@.part $@

$(VIEWS_BUILD)/$(VIEWS_CELL)_%.spef: $(VIEWS_SPEF)/%.spef
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@.part
	mv $@.part $@

# Each mode's constraints are read as the sign-off reads them and written
# back flat, on the slow corner's views
$(VIEWS_BUILD)/$(VIEWS_CELL)_%.sdc: $(VIEWS_ODB) $(VIEWS_ROOT)/constraints/lualaba_%.sdc $(VIEWS_SCRIPTS)/mode_sdc.tcl \
                                    $(VIEWS_SCRIPTS)/read_mode.tcl $(VIEWS_SDC_FILES)
	$(call views_session,sdc_$*,$(VIEWS_ENV) VIEWS_LIBERTY="$(call views_liberty,slow_1p08V_125C)" \
	  VIEWS_SDC=constraints/lualaba_$*.sdc VIEWS_MODE=$* VIEWS_CORNER=slow_1p08V_125C \
	  VIEWS_ROLE=$(call views_role,slow_1p08V_125C) VIEWS_OUTPUT=$@.part \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/mode_sdc.tcl)
	mv $@.part $@

# ============================================================================
# Pad list
# ============================================================================

# The pad list is kept in doc/ and made again whenever the ring changes
pad-list: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/pad_list.tcl
	$(call views_session,pad_list,$(VIEWS_ENV) VIEWS_OUTPUT=$(VIEWS_PAD_LIST).part \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/pad_list.tcl)
	mv $(VIEWS_PAD_LIST).part $(VIEWS_PAD_LIST)
