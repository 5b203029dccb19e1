# ----------------------------------------------------------------------------
# eco_metal.mk  Metal-only ECO stage on the final layout
# ----------------------------------------------------------------------------

.PHONY: eco-metal eco-metal-stamp eco-metal-signoff eco-metal-irq eco-metal-irq-selftest eco-metal-selftest

# The stage reads the final layout of the ECO variant and writes its own
# variant, whose report, stream and sealed GDS are made as the ECO's are.
PATCH               ?= eco/irq_invert.tcl
ECO_METAL_VARIANT   ?= eco_metal
ECO_METAL_START     ?= $(ECO_RESULTS)/6_1_fill
ECO_METAL_SPARES    ?= spare_*
ECO_METAL_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/$(ECO_METAL_VARIANT)
ECO_METAL_GDS_BUILD ?= $(abspath $(FLOW_BUILD)/..)/gds_$(ECO_METAL_VARIANT)
ECO_METAL_RUN        = $(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT)
ECO_METAL_STAMP      = $(ECO_METAL_RESULTS)/eco_metal.stamp
ECO_METAL_INPUTS     = $(PATCH) $(addprefix $(FLOW_MK_DIR)/,eco_metal.tcl eco_metal.mk eco_cells.tcl layer_reserves.tcl)
ECO_METAL_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ============================================================================
# Stage
# ============================================================================

# The stamp holds the patch's name and the content of the stage's inputs,
# and is rewritten only when they change, so that another patch or script
# makes the stage again
eco-metal-stamp:
	@mkdir -p $(ECO_METAL_RESULTS); \
	sum=$$( (echo '$(PATCH) $(ECO_METAL_SPARES)'; cat $(ECO_METAL_INPUTS)) | sha1sum | cut -c1-40) || exit 1; \
	if [ "$$sum" != "$$(cat $(ECO_METAL_STAMP) 2>/dev/null)" ]; then \
	  echo "Metal-only ECO: inputs changed, made again"; \
	  echo $$sum > $(ECO_METAL_STAMP); \
	fi

$(ECO_METAL_STAMP):
	@echo "$@ is missing: run make eco-metal-stamp"; exit 1

$(ECO_METAL_RESULTS)/6_1_fill.odb: $(ECO_METAL_START).odb $(ECO_METAL_START).sdc $(ECO_METAL_STAMP)
	rm -f $(ECO_METAL_RESULTS)/6_* $(ECO_METAL_RESULTS)/eco_metal_* $(ECO_METAL_RESULTS)/lualaba.gds
	cp $(ECO_METAL_START).odb $(ECO_METAL_RESULTS)/eco_metal_in.odb
	cp $(ECO_METAL_START).sdc $(ECO_METAL_RESULTS)/eco_metal_in.sdc
	$(ECO_METAL_RUN) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco_metal.tcl RUN_LOG_NAME_STEM=8_eco_metal \
	  ECO_METAL_PATCH=$(abspath $(PATCH)) ECO_METAL_SPARES='$(ECO_METAL_SPARES)'

$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_RESULTS)/6_1_fill.odb
	$(ECO_METAL_RUN) do-6_report do-gds

# The project's seal ring and fill, in a folder of the variant's own
$(ECO_METAL_RESULTS)/lualaba.gds: $(ECO_METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/gds.mk STAMPS=$(STAMPS) \
	  GDS_IN=$< GDS_OUT=$@ GDS_BUILD=$(ECO_METAL_GDS_BUILD) $@

eco-metal: eco
	$(ECO_METAL_MAKE) eco-metal-stamp
	$(ECO_METAL_MAKE) $(ECO_METAL_RESULTS)/lualaba.gds

# ============================================================================
# Checks
# ============================================================================

# Each check of the trial in an out folder of its own: frozen shows whether
# a cell moved, the layout checks whether the wiring is clean and the GDS
# is the database's
ECO_METAL_CONFIG  ?= signoff/lualaba_eco_metal.toml
ECO_METAL_CHECKS  ?= frozen routing antenna drc lvs
ECO_METAL_SIGNOFF ?= $(BUILD)/signoff_$(ECO_METAL_VARIANT)
ECO_METAL_VARS    ?=

eco-metal-signoff:
	@status=0; \
	for check in $(ECO_METAL_CHECKS); do \
	  signoff run $(ECO_METAL_CONFIG) --only $$check -j 4 $(ECO_METAL_VARS) \
	    --out $(ECO_METAL_SIGNOFF)/$$check > $(ECO_METAL_SIGNOFF)_$$check.log 2>&1 || status=1; \
	  echo "$$check: $$(tail -1 $(ECO_METAL_SIGNOFF)_$$check.log)"; \
	done; \
	exit $$status

# The irq pin on the patched netlist: idle high, low while an enabled
# status bit is set. The start netlist must fail the same run.
ECO_METAL_NETLIST       ?= $(ECO_METAL_RESULTS)/6_final.v
ECO_METAL_START_NETLIST ?= $(dir $(ECO_METAL_START))6_final.v
ECO_METAL_GATE          ?= $(BUILD)/gate_$(ECO_METAL_VARIANT)

define eco_metal_irq
	mkdir -p $(ECO_METAL_GATE)/$(2)
	python3 scripts/gate/prepare_netlist.py $(1) --output $(ECO_METAL_GATE)/$(2)/netlist.v --q-delay-ns $(GATE_Q_DELAY_NS)
	$(GATE_ICARUS) -s irq_polarity_tb -o $(ECO_METAL_GATE)/$(2)/irq.vvp tb/gate/irq_polarity_tb.sv \
	  $(ECO_METAL_GATE)/$(2)/netlist.v $(GATE_ICARUS_MODELS) > $(ECO_METAL_GATE)/$(2)/build.log 2>&1 \
	  || { grep -m5 error $(ECO_METAL_GATE)/$(2)/build.log; exit 1; }
	vvp -n $(ECO_METAL_GATE)/$(2)/irq.vvp +inverted +period_ns=$(GATE_CORE_PERIOD) > $(ECO_METAL_GATE)/$(2)/irq.log 2>&1; \
	grep '^IRQ' $(ECO_METAL_GATE)/$(2)/irq.log
endef

eco-metal-irq:
	@$(call eco_metal_irq,$(ECO_METAL_NETLIST),patched)
	@grep '^IRQ [A-Z]*$$' $(ECO_METAL_GATE)/patched/irq.log | tail -1 | grep -q '^IRQ PASS$$'

eco-metal-irq-selftest:
	@$(call eco_metal_irq,$(ECO_METAL_START_NETLIST),start)
	@if grep '^IRQ [A-Z]*$$' $(ECO_METAL_GATE)/start/irq.log | tail -1 | grep -q '^IRQ FAIL$$' && \
	    grep -q '^IRQ FAIL after reset: irq 0, expected 1' $(ECO_METAL_GATE)/start/irq.log; then \
	  echo "ECO METAL SELFTEST PASS irq fails on the start netlist"; \
	else \
	  echo "ECO METAL SELFTEST FAIL irq passes or gives no verdict on the start netlist"; exit 1; \
	fi

# ============================================================================
# Self-test: the stage stops on a patch that needs a cell change
# ============================================================================

# Bad patches are made from the good one, each run in a variant of its
# own from the stage's input, or for a used spare from the stage's result.
# Each must stop before routing with its message. The spares are FIRM, and
# the database itself refuses to move a FIRM cell (ODB-0359), so the moved
# patch takes the spare's status to PLACED before it moves it.
ECO_METAL_SELFTEST = $(BUILD)/eco_metal_selftest
ECO_METAL_CASES    = missing taken moved added unlisted

ECO_METAL_SED_missing  = -e 's/^set spare .*/set spare spare_none_inv_0/'
ECO_METAL_START_missing = $(ECO_METAL_START)
ECO_METAL_EXPECT_missing = "FLW-0933.*no instance for pin spare_none_inv_0/A"
ECO_METAL_SED_taken    = -e "s/^set spare .*/set spare $$(sed -n 's/^spare \([^ ]*\) .*/\1/p' $(ECO_METAL_RESULTS)/eco_metal_changes.txt | head -1)/"
ECO_METAL_START_taken  = $(ECO_METAL_RESULTS)/6_1_fill
ECO_METAL_EXPECT_taken = "FLW-0934.*is in use"
ECO_METAL_SED_moved    = -e '$$a [[ord::get_db_block] findInst $$spare] setPlacementStatus PLACED' \
                         -e '$$a [[ord::get_db_block] findInst $$spare] setLocation 0 0'
ECO_METAL_START_moved  = $(ECO_METAL_START)
ECO_METAL_EXPECT_moved = "FLW-0924.*the cells changed"
ECO_METAL_SED_added    = -e '$$a odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_1] eco_metal_added'
ECO_METAL_START_added  = $(ECO_METAL_START)
ECO_METAL_EXPECT_added = "FLW-0924.*cells added or removed"
ECO_METAL_SED_unlisted = -e '$$a [[[ord::get_db_block] findInst u_pad_epoch_stb] findITerm c2p] disconnect'
ECO_METAL_START_unlisted = $(ECO_METAL_START)
ECO_METAL_EXPECT_unlisted = "FLW-0926.*nets changed outside the patch"

eco-metal-selftest-%:
	@mkdir -p $(ECO_METAL_SELFTEST); \
	sed $(ECO_METAL_SED_$*) $(PATCH) > $(ECO_METAL_SELFTEST)/$*.tcl; \
	if cmp -s $(PATCH) $(ECO_METAL_SELFTEST)/$*.tcl; then \
	  echo "ECO METAL SELFTEST FAIL $* the sed changed nothing"; exit 1; \
	fi; \
	variables="ECO_METAL_VARIANT=eco_metal_selftest_$* PATCH=$(ECO_METAL_SELFTEST)/$*.tcl \
	           ECO_METAL_START=$(ECO_METAL_START_$*)"; \
	{ $(ECO_METAL_MAKE) eco-metal-stamp $$variables && \
	  $(ECO_METAL_MAKE) $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco_metal_selftest_$*/6_1_fill.odb \
	    $$variables; } > $(ECO_METAL_SELFTEST)/$*.log 2>&1; \
	status=$$?; \
	rm -f $(FLOW_BUILD)/results/ihp-sg13g2/lualaba/eco_metal_selftest_$*/*.odb; \
	if [ $$status -ne 0 ] && grep -q $(ECO_METAL_EXPECT_$*) $(ECO_METAL_SELFTEST)/$*.log; then \
	  echo "ECO METAL SELFTEST PASS $*: $$(grep -m1 $(ECO_METAL_EXPECT_$*) $(ECO_METAL_SELFTEST)/$*.log)"; \
	else \
	  echo "ECO METAL SELFTEST FAIL $* exited $$status without $(ECO_METAL_EXPECT_$*)"; exit 1; \
	fi

eco-metal-selftest:
	@status=0; \
	for case in $(ECO_METAL_CASES); do \
	  $(ECO_METAL_MAKE) eco-metal-selftest-$$case || status=1; \
	done; \
	$(ECO_METAL_MAKE) eco-metal-irq-selftest || status=1; \
	exit $$status
