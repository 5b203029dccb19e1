# ----------------------------------------------------------------------------
# flow.mk  Flow targets from synthesis to the ECO
# ----------------------------------------------------------------------------

FLOW_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_MK_DIR)/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES    ?= 8
FLOW_HOME     ?= /opt/orfs/flow
FLOW_RESULTS   = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/base

# The flow runs on a copy of the kit's platform folder, links but for the
# wire RC of flow/layer_rc.tcl, which every ORFS session loads in place of
# the platform's setRC.tcl (runs/rc_correlation.rst)
FLOW_PLATFORM = $(FLOW_BUILD)/platform/ihp-sg13g2

# yosys-abc writes its scratch files under TMPDIR
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
       PLATFORM_DIR=$(FLOW_PLATFORM) \
       WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place floorplan-check clean-flow flow-stamps
.PHONY: cts global-route route finish eco
.PHONY: cts-report global-route-report route-report eco-report spef-split-selftest

# ============================================================================
# Stage stamps
# ============================================================================

# A stage is made again when the content of a file that it reads, or the
# thread count, changed, whatever the files' dates: its results and those of
# every later stage go, and ORFS remakes them. A stamp file is rewritten only
# when its content changes, so the project's own rules depend on it by date.
# A folder built with older scripts is thus not reused. ORFS's own rules
# still compare dates: a checkout laid anew over a kept build folder has
# files newer than the results, and ORFS then synthesizes again unless the
# checkout's files are given older dates.
STAMPS  = $(FLOW_BUILD)/stamps
STAGES  = synth floorplan place cts grt route eco gds

STAGE_INPUTS_synth     = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/constraints/*.sdc)) \
                         $(addprefix $(FLOW_MK_DIR)/,config.mk synth.tcl abc_area.script)
STAGE_INPUTS_floorplan = $(addprefix $(FLOW_MK_DIR)/,outline.tcl pad_ring.tcl scan_replace.tcl macro_place.tcl \
                           pdn.tcl make_tracks.tcl fastroute.tcl)
STAGE_INPUTS_place     = $(addprefix $(FLOW_MK_DIR)/,post_global_place.tcl sbuf_readers.tcl post_detail_place.tcl scan_stitch.tcl \
                           scan_enable_tree.tcl tie_cells.tcl spare_cells.tcl layer_rc.tcl)
STAGE_INPUTS_cts       = $(addprefix $(FLOW_MK_DIR)/,pre_cts.tcl post_cts.tcl hold_cells.tcl)
STAGE_INPUTS_grt       = $(addprefix $(FLOW_MK_DIR)/,pre_global_route.tcl grt_fixes.tcl clock_repeaters.tcl \
                           grt_repair.tcl grt_final.tcl layer_reserves.tcl rebuffer_chains.tcl)
STAGE_INPUTS_route     = $(FLOW_MK_DIR)/config.mk
STAGE_INPUTS_eco       = $(addprefix $(FLOW_MK_DIR)/,eco.tcl eco_route.tcl eco_extract.tcl eco_cells.tcl hold_cells.tcl \
                           rebuffer_chains.tcl decap_fill.tcl spef_split.py antenna_diodes.tcl flow.mk)
STAGE_INPUTS_gds       = $(sort $(wildcard $(FLOW_ROOT)/scripts/gds/*.py)) $(FLOW_MK_DIR)/gds.mk

STAGE_RESULTS_synth     = base/1_*
STAGE_RESULTS_floorplan = base/2_*
STAGE_RESULTS_place     = base/3_*
STAGE_RESULTS_cts       = base/4_*
STAGE_RESULTS_grt       = base/5_1_*
STAGE_RESULTS_route     = base/5_2_* base/5_3_* base/5_route.* base/6_* base/route.guide
STAGE_RESULTS_eco       = eco/*
STAGE_RESULTS_gds       = eco/lualaba.gds

# The platform copy keeps its dates from run to run: its links show the
# kit's dates, and setRC.tcl is written only when its content changes.
flow-stamps:
	@if [ ! -d $(FLOW_PLATFORM) ]; then \
	  mkdir -p $(dir $(FLOW_PLATFORM)); \
	  cp -rs $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_PLATFORM); \
	  rm $(FLOW_PLATFORM)/setRC.tcl; \
	fi; \
	if ! cmp -s $(FLOW_MK_DIR)/layer_rc.tcl $(FLOW_PLATFORM)/setRC.tcl; then \
	  rm -f $(FLOW_PLATFORM)/setRC.tcl; \
	  cp $(FLOW_MK_DIR)/layer_rc.tcl $(FLOW_PLATFORM)/setRC.tcl; \
	fi; \
	mkdir -p $(STAMPS); \
	stale=0; \
	$(foreach stage,$(STAGES), \
	  sum=$$( (echo $(FLOW_CORES); cat $(STAGE_INPUTS_$(stage))) | sha1sum | cut -c1-40) || exit 1; \
	  if [ "$$sum" != "$$(cat $(STAMPS)/$(stage) 2>/dev/null)" ]; then \
	    stale=1; \
	    echo $$sum > $(STAMPS)/$(stage); \
	  fi; \
	  if [ $$stale = 1 ]; then \
	    echo "Flow stage $(stage): inputs changed, made again"; \
	    rm -rf $(addprefix $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/,$(STAGE_RESULTS_$(stage))); \
	  fi; \
	)

# Made by flow-stamps, which every flow target runs first
$(STAMPS)/%:
	@echo "$@ is missing: run a flow target"; exit 1

# ============================================================================
# Synthesis to clock tree
# ============================================================================

synth: flow-stamps
	$(ORFS) synth

floorplan: flow-stamps
	$(ORFS) floorplan

place: flow-stamps
	$(ORFS) place

cts: flow-stamps
	$(ORFS) cts

# ============================================================================
# Global routing and its repair
# ============================================================================

# The stock step only routes; its result is kept as 5_1_grt_unrepaired, the
# layout fixes write 5_1_grt_fixed, the repair stage 5_1_grt_repaired, and
# the final repair 5_1_grt.odb, which detailed routing reads.
GRT_UNREPAIRED = $(FLOW_RESULTS)/5_1_grt_unrepaired.odb

$(GRT_UNREPAIRED): $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) grt
	mv $(FLOW_RESULTS)/5_1_grt.odb $@
	mv $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_grt_unrepaired.sdc

$(FLOW_RESULTS)/5_1_grt_fixed.odb: $(GRT_UNREPAIRED)
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_fixes.tcl RUN_LOG_NAME_STEM=5_1_grt_fixes

$(FLOW_RESULTS)/5_1_grt_repaired.odb: $(FLOW_RESULTS)/5_1_grt_fixed.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt_repaired.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final

global-route: cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.odb

route: global-route
	$(ORFS) route

finish: route
	$(ORFS) finish

# ============================================================================
# ECO on the routed database
# ============================================================================

# Rounds in the ECO variant, each in three sessions: extraction of the
# round's input, judgement and repair (eco.tcl), and routing of the changed
# nets (eco_route.tcl), whose result is the next round's input. The rounds
# go on while a slack is under its target or a miss is left and the last
# round gained, up to ECO_ROUNDS repairs. A repair session that fails is
# run once more without the resizer's repairs (ECO_SKIP_RESIZER): in the
# clean-checkout runs of 78da021 and fb0976e, the setup repair of rounds 5
# and 4 stopped on SIGSEGV in the global router's pin lookup
# (GlobalRouter::getPinGridPositions from Rebuffer::rebufferPin) at its
# first endpoint, the sample buffers' port B read, and again from
# dbInst::swapMaster (GlobalRouter::addDirtyNet) with the buffering moves
# left out; with the setup repair left out, fb0976e's round 4 stopped in
# repair_design on RSZ-0074 (no tree from the global routes). The first
# round that does not
# repair is followed by the antenna diodes (antenna_diodes.tcl: a diode
# beside each gate input at 95% of the cumulative limit or more, on the
# strict probe's four gates of release 1.1 at their cause), and its input
# is then extracted and judged again, since the diodes' routing moves
# neighbouring wires: on release 1.1's layout it cost the worst path 6 ps
# (runs/antenna_strict.rst, Section 6). A repair after it goes on as a
# round, whatever the round before it gained; the diodes are placed once. The last input takes the decap fill
# (decap_fill.tcl) and is the final layout, whose report and stream then
# run as usual. The round after the one that adds most signal repeaters
# repairs their timing, and a third repairs after the second's few (on the
# clean-checkout run's routed database, round 4 judged setup +0.045 ns and
# hold +0.043 ns; runs/eco.rst). Five rounds at most: in the clean-checkout
# run of 7fb8de8, and in a rerun of its rounds 2 and 3, the fourth round's
# input still missed hold by 4 to 7 ps at endpoints that the third round's
# routing had moved, with no round left to mend them. flow.mk is among the
# stage's inputs, so a new round count remakes the ECO.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco
ECO_ROUNDS ?= 5
ECO_RUN     = $(ORFS) FLOW_VARIANT=eco ECO_ROUNDS=$(ECO_ROUNDS) run

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/eco
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/eco_*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_1_in.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_1_in.sdc
	round=1; diodes=0; rejudge=0; stem=; \
	while :; do \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/eco_extract.tcl ECO_ROUND=$$round \
	      RUN_LOG_NAME_STEM=7_eco_$${round}$${stem}_extract || exit 1; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl ECO_ROUND=$$round ECO_REJUDGE=$$rejudge \
	      RUN_LOG_NAME_STEM=7_eco_$${round}$${stem}_repair || { \
	    echo "ECO round $$round$$stem: the repair session failed; run again without the resizer's repairs"; \
	    $(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl ECO_ROUND=$$round ECO_REJUDGE=$$rejudge \
	        ECO_SKIP_RESIZER=1 RUN_LOG_NAME_STEM=7_eco_$${round}$${stem}_repair_again || exit 1; }; \
	  rejudge=0; \
	  decision=$$(cat $(ECO_RESULTS)/eco_$$round.decision) || exit 1; \
	  echo "ECO round $$round$$stem: $$decision"; \
	  if [ "$$decision" != repair ]; then \
	    [ $$diodes = 0 ] || break; \
	    $(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/antenna_diodes.tcl ECO_ROUND=$$round \
	        RUN_LOG_NAME_STEM=7_antenna_diodes || exit 1; \
	    diodes=1; rejudge=1; stem=_diodes; continue; \
	  fi; \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/eco_route.tcl ECO_ROUND=$$round \
	      RUN_LOG_NAME_STEM=7_eco_$${round}$${stem}_route || exit 1; \
	  round=$$((round + 1)); \
	done; \
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_MK_DIR)/decap_fill.tcl ECO_ROUND=$$round \
	    RUN_LOG_NAME_STEM=7_decap_fill || exit 1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# The ECO rounds' test for split extractions, on a hand-written SPEF: it
# must list exactly the split net and the net without resistors, and fail
# on a resistor line that it cannot read
SPEF_SPLIT_TESTS = $(FLOW_ROOT)/tests/spef_split
spef-split-selftest:
	@mkdir -p $(BUILD)
	python3 $(FLOW_MK_DIR)/spef_split.py $(SPEF_SPLIT_TESTS)/nets.spef | sort \
	    | diff - $(SPEF_SPLIT_TESTS)/expected.txt
	sed 's/^3 \*2:5 \*12:A 4.0$$/3 *2:5 *12:A/' $(SPEF_SPLIT_TESTS)/nets.spef > $(BUILD)/spef_split_bad.spef
	@if python3 $(FLOW_MK_DIR)/spef_split.py $(BUILD)/spef_split_bad.spef; then \
	  echo "spef-split-selftest: an unread resistor line passed"; exit 1; fi
	@echo "spef-split-selftest: split and bare listed, whole not; an unread line fails"

floorplan-check: place
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=$(FLOW_MK_DIR)/config.mk \
	    openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# ============================================================================
# Stage reports
# ============================================================================

# Each stage is judged with the flow SDC, the functional view and the BIST
# view, whose core_clk also reaches the sample and SPI registers.
REPORT_VIEWS = flow func bist

define stage_report
	$(foreach view,$(REPORT_VIEWS),$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/stage_report.tcl \
	    REPORT_ODB=$(1).odb REPORT_SDC=$(FLOW_ROOT)/constraints/lualaba_$(view).sdc \
	    RUN_LOG_NAME_STEM=$(1)_report_$(view)
	)
endef

cts-report: cts
	$(call stage_report,4_cts)

global-route-report: global-route
	$(call stage_report,5_1_grt)

route-report: finish
	$(call stage_report,6_final)

eco-report: eco
	$(foreach view,$(REPORT_VIEWS),$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_MK_DIR)/stage_report.tcl \
	    REPORT_ODB=6_final.odb REPORT_SDC=$(FLOW_ROOT)/constraints/lualaba_$(view).sdc \
	    RUN_LOG_NAME_STEM=6_final_report_$(view)
	)
