# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement targets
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

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

floorplan-check: place
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=$(FLOW_MK_DIR)/config.mk \
	    openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
