# ----------------------------------------------------------------------------
# model.mk  Reference model checks and generated test cases
# ----------------------------------------------------------------------------

MODEL_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT   := $(abspath $(MODEL_MK_DIR)/..)
MODEL_BUILD  ?= $(MODEL_ROOT)/build/model
PYTHON       ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) $(MODEL_MK_DIR)/gen_cases.py --out $(MODEL_ROOT)/tests/cases
	$(PYTHON) $(MODEL_MK_DIR)/gen_cases.py --out $(MODEL_ROOT)/tests/cases/bumphold bumphold

model-test:
	mkdir -p $(MODEL_BUILD)
	cd $(MODEL_MK_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py
