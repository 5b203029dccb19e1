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

.PHONY: synth floorplan place check-floorplan clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

check-floorplan: place
	openroad -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    $(FLOW_RESULTS) $(FLOW_MK_DIR)/config.mk

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
