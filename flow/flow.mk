# ----------------------------------------------------------------------------
# flow.mk  Flow targets from synthesis to global routing
# ----------------------------------------------------------------------------

FLOW_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_MK_DIR)/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES    ?= 8
FLOW_HOME     ?= /opt/orfs/flow
FLOW_RESULTS   = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/base

# yosys-abc writes its scratch files under TMPDIR
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
       WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place floorplan-check clean-flow
.PHONY: cts global-route route finish eco eco2 eco3
.PHONY: cts-report global-route-report route-report eco-report

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# ============================================================================
# Global routing and its repair
# ============================================================================

# The stock step only routes; its result is kept as 5_1_grt_unrepaired, the
# layout fixes write 5_1_grt_fixed, the repair stage 5_1_grt_repaired, and
# the final repair 5_1_grt.odb, which detailed routing reads.
GRT_UNREPAIRED = $(FLOW_RESULTS)/5_1_grt_unrepaired.odb

$(GRT_UNREPAIRED): $(FLOW_RESULTS)/4_cts.odb $(FLOW_MK_DIR)/pre_global_route.tcl \
                   $(FLOW_MK_DIR)/fastroute.tcl
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) grt
	mv $(FLOW_RESULTS)/5_1_grt.odb $@
	mv $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_grt_unrepaired.sdc

$(FLOW_RESULTS)/5_1_grt_fixed.odb: $(GRT_UNREPAIRED) $(FLOW_MK_DIR)/grt_fixes.tcl $(FLOW_MK_DIR)/clock_repeaters.tcl \
                                   $(FLOW_MK_DIR)/layer_reserves.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_fixes.tcl RUN_LOG_NAME_STEM=5_1_grt_fixes

$(FLOW_RESULTS)/5_1_grt_repaired.odb: $(FLOW_RESULTS)/5_1_grt_fixed.odb $(FLOW_MK_DIR)/grt_repair.tcl \
                                      $(FLOW_MK_DIR)/layer_reserves.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt_repaired.odb $(FLOW_MK_DIR)/grt_final.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final

global-route: cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.odb

route: global-route
	$(ORFS) route

finish: route
	$(ORFS) finish

# ============================================================================
# Timing ECO on the routed database
# ============================================================================

# The ECO writes the fill stage of its own flow variant, whose final report
# and stream then run as usual
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_MK_DIR)/eco.tcl $(FLOW_MK_DIR)/layer_reserves.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl ECO_RESULTS=$(ECO_RESULTS) RUN_LOG_NAME_STEM=7_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# The second round's layout fixes run in the first one's variant, so that
# they load that variant's final database; its repair runs in its own
# variant and writes the fill stage there
ECO2_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco2

ECO2_SCRIPTS = $(FLOW_MK_DIR)/eco_cells.tcl $(FLOW_MK_DIR)/layer_reserves.tcl
ECO_EXTRACT  = RUN_SCRIPT=$(FLOW_MK_DIR)/eco_extract.tcl

# Each extraction runs in a session of its own
$(ECO2_RESULTS)/eco2_layout_before.spef: $(ECO_RESULTS)/6_final.gds $(FLOW_MK_DIR)/eco_extract.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco run $(ECO_EXTRACT) ECO_ODB=6_final.odb ECO_SDC=6_1_fill.sdc ECO_SPEF=$@ \
	    RUN_LOG_NAME_STEM=7_eco2_extract_layout

$(ECO2_RESULTS)/6_1_layout.odb: $(ECO2_RESULTS)/eco2_layout_before.spef $(FLOW_MK_DIR)/eco2_layout.tcl
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_MK_DIR)/eco2_layout.tcl ECO_RESULTS=$(ECO2_RESULTS) \
	    RUN_LOG_NAME_STEM=7_eco2_layout

$(ECO2_RESULTS)/eco2_before.spef: $(ECO2_RESULTS)/6_1_layout.odb $(FLOW_MK_DIR)/eco_extract.tcl
	$(ORFS) FLOW_VARIANT=eco2 run $(ECO_EXTRACT) ECO_ODB=6_1_layout.odb ECO_SDC=6_1_layout.sdc ECO_SPEF=$@ \
	    RUN_LOG_NAME_STEM=7_eco2_extract_repair

$(ECO2_RESULTS)/6_1_repaired.odb: $(ECO2_RESULTS)/eco2_before.spef $(FLOW_MK_DIR)/eco2.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_MK_DIR)/eco2.tcl ECO_RESULTS=$(ECO2_RESULTS) \
	    RUN_LOG_NAME_STEM=7_eco2_repair

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_1_repaired.odb $(FLOW_MK_DIR)/eco2_route.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_MK_DIR)/eco2_route.tcl ECO_RESULTS=$(ECO2_RESULTS) \
	    RUN_LOG_NAME_STEM=7_eco2_route

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

eco2: eco
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_final.gds

# The third round repairs the misses of the second round's sign-off run on
# its own extraction and moves tie cells beside their loads
ECO3_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco3

$(ECO3_RESULTS)/eco3_before.spef: $(ECO2_RESULTS)/6_final.gds $(FLOW_MK_DIR)/eco_extract.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco2 run $(ECO_EXTRACT) ECO_ODB=6_final.odb ECO_SDC=6_1_fill.sdc ECO_SPEF=$@ \
	    RUN_LOG_NAME_STEM=7_eco3_extract

$(ECO3_RESULTS)/6_1_repaired.odb: $(ECO3_RESULTS)/eco3_before.spef $(FLOW_MK_DIR)/eco3.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_MK_DIR)/eco3.tcl ECO_RESULTS=$(ECO3_RESULTS) \
	    RUN_LOG_NAME_STEM=7_eco3_repair

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO3_RESULTS)/6_1_repaired.odb $(FLOW_MK_DIR)/eco_route.tcl $(ECO2_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_route.tcl ECO_RESULTS=$(ECO3_RESULTS) ECO_TAG=eco3 \
	    RUN_LOG_NAME_STEM=7_eco3_route

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

eco3: eco2
	$(MAKE) --no-print-directory $(ECO3_RESULTS)/6_final.gds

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
