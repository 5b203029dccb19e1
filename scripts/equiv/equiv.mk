# ----------------------------------------------------------------------------
# equiv.mk  Proofs of arithmetic and of mutants no bench catches
# ----------------------------------------------------------------------------

EQUIV_BUILD ?= build/equiv
EQUIV_DIR   := $(abspath $(EQUIV_BUILD))

.PHONY: equiv equiv-selftest

# ============================================================================
# carrier_nco: quad_sum without its reset, and its phases and wrap counts;
# loop_filter: the stages of the carrier aid; code_store: a read-data
# register loaded in a write cycle; lane_ctrl: the latency count past its
# saturation value
# ============================================================================

# sby reads its files relative to the folder it runs in. lane_ctrl.sby runs
# one single-threaded PDR or BMC a task, so -j 4 keeps it to four threads.
equiv:
	mkdir -p $(EQUIV_DIR)
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/carrier_nco carrier_nco.sby quad_sum advance
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/carrier_nco_wraps carrier_nco_wraps.sby wraps
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/loop_filter loop_filter.sby aid
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/code_store code_store.sby dout_write
	cd scripts/equiv && sby -f -j 4 --prefix $(EQUIV_DIR)/lane_ctrl lane_ctrl.sby latency saturation grant0 grant1 grant2

# Each task here is expected to fail, so the target passes only if all fail
equiv-selftest:
	mkdir -p $(EQUIV_DIR)
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/carrier_nco carrier_nco.sby sample_top enable_reset
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/carrier_nco_wraps carrier_nco_wraps.sby wraps_one
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/loop_filter loop_filter.sby aid_wrong
	cd scripts/equiv && sby -f --prefix $(EQUIV_DIR)/code_store code_store.sby data_write
	cd scripts/equiv && sby -f -j 4 --prefix $(EQUIV_DIR)/lane_ctrl lane_ctrl.sby latency_wide saturation_low grant_tight
