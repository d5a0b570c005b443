# Makiling-CMB build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/top.mk
include tools/bench.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help ci test model-tests signoff-function-bank signoff-function-top signoff-early-bank signoff-early-top clean

help:
	@echo "make test               model self-tests and the testbench on the RTL (what CI runs first)"
	@echo "make ci                 everything CI runs: function checks, partition flow to placement, equivalence, early checks"
	@echo "make model              model checking of the flush protocol and the bank pipeline (outside CI)"
	@echo "make bank-place         partition synthesis, floorplan and placement"
	@echo "make top-place          top level synthesis, floorplan and placement"

# reference model self-tests
model-tests:
	$(PYTHON) -m unittest discover -s model -p "test_*.py" -v

# function checks of both levels on the RTL
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function-bank:
	signoff run signoff/cmb_bank.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_bank

signoff-function-top:
	signoff run signoff/cmb_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_top

test: model-tests signoff-function-bank signoff-function-top

# early constraint checks of both levels
signoff-early-bank: bank-def
	signoff run signoff/cmb_bank.toml --early $(bank_BUILD)/placed.def --out $(BUILD)/signoff-ci/cmb_bank.early

signoff-early-top: top-synth
	signoff run signoff/cmb_top.toml --early $(TOP_BUILD)/synth/cmb_top.v --out $(BUILD)/signoff-ci/cmb_top.early

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
