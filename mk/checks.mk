# Project's own sign-off checks

include tools/checks.mk

CHECKS_BUILD = $(BUILD)/checks
CHECKS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_ICG_MODEL = $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_CASES = tests/cases/checks
CHECKS_EXPECT = sh signoff/checks/expect_failure.sh
SCAN_LEVELS ?= bank top
OWN_CHECKS = check-fourstate check-clock-gates check-scan check-slvt check-layout-figures check-flat-timing check-ir-split check-outline

.PHONY: check-own check-own-cases check-clock-gates-case $(OWN_CHECKS)

# four-state reset simulation of both levels' RTL
check-fourstate:
	$(PYTHON) signoff/checks/fourstate.py --simulator "$(CHECKS_SIMULATOR)" --cell-models $(CHECKS_ICG_MODEL) \
	  --out $(CHECKS_BUILD)/fourstate

# top bench runs with every gated clock held to rise with clk
CLOCK_GATE_RUNS ?= stalls workload
check-clock-gates:
	$(PYTHON) signoff/checks/clock_gates.py --simulator "$(CHECKS_SIMULATOR)" --cell-models $(CHECKS_ICG_MODEL) \
	  --runs $(CLOCK_GATE_RUNS) --out $(CHECKS_BUILD)/clock_gates

# the same check on a copy of the RTL that clocks entry 3 of every FIFO on the falling edge
check-clock-gates-case:
	$(CHECKS_EXPECT) --status 1 clock-gate-inverted $(CHECKS_BUILD)/cases/clock_gates.log \
	  $(PYTHON) signoff/checks/clock_gates.py --simulator "$(CHECKS_SIMULATOR)" --cell-models $(CHECKS_ICG_MODEL) \
	  --runs stalls --out $(CHECKS_BUILD)/cases/clock_gates \
	  --mutate rtl/bank/cmb_fifo.sv=$(CHECKS_CASES)/clock_gate_inverted.sed

# shift simulation through every scan chain
check-scan:
	@status=0; for level in $(SCAN_LEVELS); do \
	  $(PYTHON) signoff/checks/scan_shift.py --level $$level --cells $(CHECKS_CELLS) \
	    --simulator "$(CHECKS_SIMULATOR)" --out $(CHECKS_BUILD)/scan/$$level || status=1; \
	done; exit $$status

# SLVT share of the cells
check-slvt:
	$(PYTHON) signoff/checks/slvt_share.py

# utilization, clock tree, insertion delay and skew
check-layout-figures:
	$(PYTHON) signoff/checks/layout_figures.py --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/layout

# flat timing of both levels with the sign-off run's parasitics
check-flat-timing:
	$(PYTHON) signoff/checks/flat_timing.py --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/flat

# IR drop shares of the two levels
check-ir-split:
	$(PYTHON) signoff/checks/ir_split.py

# die area and aspect of both levels
check-outline:
	$(PYTHON) signoff/checks/outline.py

# every own check, each run to its end
check-own:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-own:$$failed"; exit 1; fi; \
	echo "PASS check-own: $(words $(OWN_CHECKS)) checks"

# each own check on its bad input, where it must fail
check-own-cases: bank-def
	@status=0; \
	$(CHECKS_EXPECT) --status 1 fourstate-ready-reset $(CHECKS_BUILD)/cases/fourstate.log \
	  $(PYTHON) signoff/checks/fourstate.py --level bank --simulator "$(CHECKS_SIMULATOR)" \
	  --cell-models $(CHECKS_ICG_MODEL) --out $(CHECKS_BUILD)/cases/fourstate \
	  --mutate rtl/bank/cmb_request_queue.sv=$(CHECKS_CASES)/fourstate_ready_reset.sed || status=1; \
	$(MAKE) --no-print-directory check-clock-gates-case || status=1; \
	$(CHECKS_EXPECT) --status 1 scan-cut-link $(CHECKS_BUILD)/cases/scan.log \
	  $(PYTHON) signoff/checks/scan_shift.py --level bank --netlist $(bank_BUILD)/placed.v --cells $(CHECKS_CELLS) \
	  --simulator "$(CHECKS_SIMULATOR)" --out $(CHECKS_BUILD)/cases/scan --mutate $(CHECKS_CASES)/scan_cut_link.sed || status=1; \
	mkdir -p $(CHECKS_BUILD)/cases; \
	sed -f $(CHECKS_CASES)/slvt_scan_flops.sed $(bank_BUILD)/final.v > $(CHECKS_BUILD)/cases/slvt_bank.v && \
	$(CHECKS_EXPECT) --status 1 slvt-scan-flops $(CHECKS_BUILD)/cases/slvt.log \
	  $(PYTHON) signoff/checks/slvt_share.py --bank $(CHECKS_BUILD)/cases/slvt_bank.v || status=1; \
	$(CHECKS_EXPECT) --status 1 layout-no-tree $(CHECKS_BUILD)/cases/layout.log \
	  $(PYTHON) signoff/checks/layout_figures.py --level bank --def $(bank_BUILD)/placed.def \
	  --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/cases/layout || status=1; \
	$(CHECKS_EXPECT) flat-missing-parasitics $(CHECKS_BUILD)/cases/flat_spef.log \
	  $(PYTHON) signoff/checks/flat_timing.py --partition-parasitics $(CHECKS_BUILD)/cases/no-parasitics \
	  --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/cases/flat_spef || status=1; \
	$(CHECKS_EXPECT) --status 1 flat-tight-clock $(CHECKS_BUILD)/cases/flat_clock.log \
	  $(PYTHON) signoff/checks/flat_timing.py --mutate-sdc $(CHECKS_CASES)/flat_tight_clock.sed \
	  --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/cases/flat_clock || status=1; \
	$(CHECKS_EXPECT) --status 1 flat-missing-port-group $(CHECKS_BUILD)/cases/flat_groups.log \
	  $(PYTHON) signoff/checks/flat_timing.py --modes func --port-groups host0 host1 host2 fetch apb \
	  --timer "$(CHECKS_TIMER)" --out $(CHECKS_BUILD)/cases/flat_groups || status=1; \
	$(CHECKS_EXPECT) --status 1 ir-partition-over $(CHECKS_BUILD)/cases/ir.log \
	  $(PYTHON) signoff/checks/ir_split.py --bank $(CHECKS_CASES)/ir_report_partition_over.json \
	  --top $(CHECKS_CASES)/ir_report_top_within.json || status=1; \
	$(CHECKS_EXPECT) ir-missing-report $(CHECKS_BUILD)/cases/ir_missing.log \
	  $(PYTHON) signoff/checks/ir_split.py --bank $(CHECKS_BUILD)/cases/no-report.json \
	  --top $(CHECKS_CASES)/ir_report_top_within.json || status=1; \
	$(CHECKS_EXPECT) --status 1 outline-first-pass $(CHECKS_BUILD)/cases/outline.log \
	  $(PYTHON) signoff/checks/outline.py --top $(CHECKS_CASES)/outline_first_pass.def || status=1; \
	$(CHECKS_EXPECT) --status 1 handoff-input-delay $(CHECKS_BUILD)/cases/handoff_sdc.log \
	  $(PYTHON) signoff/checks/handoff_sdc.py --levels bank --modes func --handoff $(HANDOFF) \
	  --mutate $(CHECKS_CASES)/handoff_input_delay.sed --timer "$(HANDOFF_TIMER)" --out $(CHECKS_BUILD)/cases/handoff_sdc || status=1; \
	$(CHECKS_EXPECT) --status 1 handoff-tight-clock $(CHECKS_BUILD)/cases/handoff_clock.log \
	  $(PYTHON) signoff/checks/handoff_sdc.py --levels bank --modes func --handoff $(HANDOFF) \
	  --mutate $(CHECKS_CASES)/handoff_tight_clock.sed --mutate-own $(CHECKS_CASES)/handoff_tight_clock.sed \
	  --timer "$(HANDOFF_TIMER)" --out $(CHECKS_BUILD)/cases/handoff_clock || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL check-own-cases: a check did not fail as it must"; exit 1; fi; \
	echo "PASS check-own-cases: every check failed on its bad input"
