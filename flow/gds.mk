# ----------------------------------------------------------------------------
# gds.mk  Final chip GDS with seal ring and fill
# ----------------------------------------------------------------------------

GDS_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GDS_ROOT    := $(abspath $(GDS_MK_DIR)/..)
GDS_IN      ?= $(GDS_ROOT)/build/flow/results/ihp-sg13g2/lualaba/base/6_final.gds
GDS_OUT     ?= $(GDS_ROOT)/build/flow/results/ihp-sg13g2/lualaba/base/lualaba_final.gds
GDS_BUILD   ?= $(GDS_ROOT)/build/gds
GDS_THREADS ?= 4
GDS_SCRIPTS  = $(GDS_ROOT)/scripts/gds
GDS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: final-gds

final-gds: flow-stamps
	$(MAKE) --no-print-directory $(GDS_OUT)

# The kit's seal ring script runs only inside its own technology, which
# klayout finds through PDK and KLAYOUT_PATH. It draws its width along y,
# so the die's height goes in as the width.
$(GDS_OUT): $(GDS_IN) $(STAMPS)/gds
	mkdir -p $(GDS_BUILD)
	klayout -zz -r $(GDS_SCRIPTS)/die_area.py -rd input=$(GDS_IN) -rd output=$(GDS_BUILD)/die.txt
	read width height left bottom < $(GDS_BUILD)/die.txt; \
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT) klayout -n sg13g2 -zz -r $(GDS_KIT)/tech/scripts/sealring.py \
	    -rd width=$$height -rd height=$$width -rd offset_x=$$left -rd offset_y=$$bottom \
	    -rd output=$(GDS_BUILD)/sealring.gds > $(GDS_BUILD)/sealring.log 2>&1
	klayout -zz -r $(GDS_SCRIPTS)/final_gds.py -rd input=$(GDS_IN) \
	    -rd seal=$(GDS_BUILD)/sealring.gds -rd output=$@.part -rd threads=$(GDS_THREADS) \
	    > $(GDS_BUILD)/final_gds.log 2>&1 || { tail -5 $(GDS_BUILD)/final_gds.log; exit 1; }
	cat $(GDS_BUILD)/final_gds.log
	mv $@.part $@
