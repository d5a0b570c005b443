# 1.2 GHz grade: release 1.1's RTL with the grade's repairs, laid out at 833 ps

GRADE_BUILD = $(BUILD)/grade

# partition
bank1200_TOP = cmb_bank
bank1200_RTL = $(addprefix $(GRADE_TREE)/,$(bank_RTL))
bank1200_SDC = constraints/cmb_bank_1200mhz_func.sdc
bank1200_PARAMETERS = $(bank_PARAMETERS)
bank1200_VT = RVT LVT SLVT
bank1200_MACROS = $(bank_MACROS)
bank1200_CONFIG = flow/bank1200/config.mk
bank1200_DONT_USE = $(bank_DONT_USE)
bank1200_LAYOUT_DONT_USE = $(bank_LAYOUT_DONT_USE)
bank1200_VIEWS_SCRIPT = tools/bank_views.tcl
bank1200_EXTRA_INPUTS = flow/bank/config.mk $(filter-out flow/bank/cts%,$(wildcard flow/bank/*.tcl flow/bank/*.py))
bank1200_EXTRA_LATE_INPUTS = $(wildcard flow/bank/cts*)
$(eval $(call level_rules,bank1200))

# The grade's RTL is release 1.1's patched copy with the grade's repairs.
bank1200-synth: grade-tree

# Top level: release 1.0's rules on the grade's sources, constraints,
# settings and partition.
TOP1200_SDC = constraints/cmb_top_1200mhz_func.sdc
TOP1200_BUILD = $(BUILD)/top1200
TOP1200_SCAN_VIEW = $(abspath $(TOP1200_BUILD))/budget_views/cmb_bank_fast.lib
TOP1200_OVERRIDES = TOP_BUILD=$(TOP1200_BUILD) TOP_CONFIG=flow/top1200/config.mk TOP_SDC=$(TOP1200_SDC) \
  TOP_VT="RVT LVT SLVT" TOP_RTL="$(addprefix $(GRADE_TREE)/,$(TOP_RTL))" TOP_EXTRA_INPUTS="flow/top1200/config.mk flow/top1200/cts_finish.tcl tools/top1200_settings.tcl $(TOP1200_SCAN_VIEW)" TOP_SETTINGS=tools/top1200_settings.tcl \
  TOP_ECO_REPAIR=tools/top1200_eco_repair.tcl TOP_ECO_INPUTS=flow/top1200/slvt_recovery.tcl \
  TOP_BANK_VIEWS=$(abspath $(BUILD))/bank1200/views TOP_BANK_GDS=$(abspath $(BUILD))/bank1200/final.gds \
  TOP_BANK_CONFIG=signoff/cmb_bank_1200mhz.toml
TOP1200_STAGES = budget-views synth floorplan place cts grt detail-route eco finish views timing def picture final-picture route report
.PHONY: top1200-layout $(addprefix top1200-,$(TOP1200_STAGES))

$(addprefix top1200-,$(TOP1200_STAGES)): top1200-%: grade-tree
	$(MAKE) --no-print-directory top-$* $(TOP1200_OVERRIDES)

# partition's fast view with the scan inputs held to their shift budget
.PHONY: top1200-scan-hold-view
top1200-scan-hold-view:
	@$(STAGE) --name top1200-scan-hold-view --stamp $(TOP1200_BUILD)/stamps/scan-hold-view \
	  --inputs $(BUILD)/bank1200/views/cmb_bank_fast.lib $(BUILD)/bank1200/views/cmb_bank_fast.mean \
	    flow/top1200/scan_hold_view.py flow/top/budget_views.py signoff/cmb_bank_1200mhz.toml signoff/cmb_bank_1200mhz.limits.toml \
	  --outputs $(TOP1200_SCAN_VIEW) -- \
	  $(PYTHON) flow/top1200/scan_hold_view.py --views $(BUILD)/bank1200/views --config signoff/cmb_bank_1200mhz.toml \
	    --out $(TOP1200_BUILD)/budget_views

# every stage in order, on the grade's partition views
top1200-layout: bank1200-views
	$(MAKE) --no-print-directory top1200-budget-views
	$(MAKE) --no-print-directory top1200-scan-hold-view
	$(MAKE) --no-print-directory top1200-finish
