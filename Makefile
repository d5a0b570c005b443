# Makiling-CMB build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/top.mk
include tools/bench.mk
include tools/eco.mk
include tools/grade.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: top-bumps signoff signoff-bank signoff-top bank-legal bank-legal-case help ci test model-tests signoff-function-bank signoff-function-top signoff-early-bank signoff-early-top clean

help:
	@echo "make test               model self-tests and the testbench on the RTL (what CI runs first)"
	@echo "make ci                 everything CI runs: function checks, partition flow to placement, equivalence, early checks"
	@echo "make model              model checking of the flush protocol and the bank pipeline (outside CI)"
	@echo "make bank-place         partition synthesis, floorplan and placement"
	@echo "make top-place          top level synthesis, floorplan and placement"
	@echo "make bank-gds           partition to GDS, through the ECO stage"
	@echo "make top-layout         partition views, then the top level to GDS through the ECO stage"
	@echo "make check-own          the project's own checks on the built levels"
	@echo "make bench-simulator    every testbench run in the four-state simulator"
	@echo "make bench-depth        the workload run at the partition queue depths in BENCH_DEPTHS (default 2 4)"
	@echo "make eco-tree           a copy of the sources with release 1.1's patches applied"
	@echo "make eco-model-tests    model self-tests of release 1.1"
	@echo "make eco-function-bank  function checks of release 1.1's partition (and eco-function-top)"
	@echo "make bank-eco11         release 1.1's spare-cell change of the partition on release 1.0's database"
	@echo "make top-eco11          release 1.1's spare-cell change of the top on release 1.0's database"
	@echo "make signoff-eco11      release 1.1: both changes, the sign-off command, the own checks and the hand-off views"
	@echo "make bank1200-gds       the 1.2 GHz grade's partition to GDS (and top1200-layout, the top)"
	@echo "make signoff-1200       release 2.0, the 1.2 GHz grade: both levels, the sign-off command, own checks, hand-off"
	@echo "make signoff            both levels to GDS, the sign-off command, the own checks and the hand-off views"
	@echo "make handoff            GDS, LEF, Liberty, netlist, parasitics and constraints of each level, and the flat timing reports"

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

# placed partition: legal cells and macros, every supply pin joined
bank-legal: bank-def
	env CHECK_DEF=$(bank_BUILD)/placed.def CHECK_LEFS="$(bank_LEFS)" \
	  $(OPENROAD) -no_init -exit flow/common/check_placed.tcl

# the same check must fail on a placed partition with overlapping macros and a loose ground
bank-legal-case: bank-def
	sed -f tests/cases/checks/placed_macro_overlap.sed $(bank_BUILD)/placed.def > $(bank_BUILD)/placed_bad.def
	if env CHECK_DEF=$(bank_BUILD)/placed_bad.def CHECK_LEFS="$(bank_LEFS)" \
	    $(OPENROAD) -no_init -exit flow/common/check_placed.tcl > $(bank_BUILD)/placed_bad.log 2>&1; then \
	  echo "bank-legal-case: the check passed a bad layout"; exit 1; \
	fi
	grep -q "macros .* overlap" $(bank_BUILD)/placed_bad.log
	grep -q "is on no GROUND net" $(bank_BUILD)/placed_bad.log
	@echo "bank-legal-case: the check failed on the bad layout, as it must"

# Every level from a clean checkout to GDS, ECOs included, then the sign-off
# command and the project's own checks. The partition's sign-off runs while
# the top is laid out, since the top needs only the partition's views.
signoff:
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory bank-gds bank-views || status=1; \
	$(MAKE) --no-print-directory signoff-bank > $(BUILD)/signoff/cmb_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory top-layout || status=1; \
	wait $$bank || status=1; \
	tail -3 $(BUILD)/signoff/cmb_bank.log; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	exit $$status

# sign-off command on each level
signoff-bank:
	signoff run signoff/cmb_bank.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_bank

signoff-top:
	signoff run signoff/cmb_top.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_top

# supply feed points of the top at its bump sites, for the sign-off configuration
top-bumps:
	$(PYTHON) flow/top/bump_sources.py --def $(TOP_BUILD)/final.def --floorplan $(TOP_BUILD)/floorplan/floorplan.json \
	  --out signoff/cmb_top.bumps.toml
