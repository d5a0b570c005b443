# 1.2 GHz grade: design descriptions and sign-off of both levels

GRADE_DESIGNS = $(BUILD)/grade/designs
GRADE_PERIOD_NS = 0.833

.PHONY: grade-designs signoff-bank1200 signoff-top1200 signoff-function-bank1200 signoff-function-top1200

# Take release 1.1's descriptions, whose sources and bench are the patched
# copy, and set the grade's clock and layout settings.
grade-designs: eco-tree
	@$(STAGE) --name grade-designs --stamp $(BUILD)/grade/stamps/designs \
	  --inputs $(ECO_DESIGNS)/cmb_bank.json $(ECO_DESIGNS)/cmb_top.json grade/design_json.py \
	    flow/bank1200/config.mk flow/top1200/config.mk $(bank1200_SDC) $(TOP1200_SDC) \
	  --outputs $(GRADE_DESIGNS)/cmb_bank.json $(GRADE_DESIGNS)/cmb_top.json -- \
	  sh -c 'set -e; \
	    $(PYTHON) grade/design_json.py --design $(ECO_DESIGNS)/cmb_bank.json --period-ns $(GRADE_PERIOD_NS) \
	      --config flow/bank1200/config.mk --sdc $(bank1200_SDC) --out $(GRADE_DESIGNS)/cmb_bank.json; \
	    $(PYTHON) grade/design_json.py --design $(ECO_DESIGNS)/cmb_top.json --period-ns $(GRADE_PERIOD_NS) \
	      --config flow/top1200/config.mk --sdc $(TOP1200_SDC) --out $(GRADE_DESIGNS)/cmb_top.json'

# function checks of the grade on its RTL
signoff-function-bank1200: grade-designs
	signoff run signoff/cmb_bank_1200mhz.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_bank_1200mhz

signoff-function-top1200: grade-designs
	signoff run signoff/cmb_top_1200mhz.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_top_1200mhz

# sign-off command on each level of the grade
signoff-bank1200: grade-designs
	signoff run signoff/cmb_bank_1200mhz.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_bank_1200mhz

signoff-top1200: grade-designs
	signoff run signoff/cmb_top_1200mhz.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_top_1200mhz

# early constraint checks of both levels of the grade
.PHONY: signoff-early-bank1200 signoff-early-top1200 signoff-bench-top1200
signoff-early-bank1200: bank1200-def grade-designs
	signoff run signoff/cmb_bank_1200mhz.toml --early $(bank1200_BUILD)/placed.def --out $(BUILD)/signoff-ci/cmb_bank_1200mhz.early

signoff-early-top1200: top1200-synth grade-designs
	signoff run signoff/cmb_top_1200mhz.toml --early $(TOP1200_BUILD)/synth/cmb_top.v --out $(BUILD)/signoff-ci/cmb_top_1200mhz.early

# the locked testbench on the grade's RTL at the grade's clock
signoff-bench-top1200: grade-designs
	signoff run signoff/cmb_top_1200mhz.toml --only lock,design,bench --out $(BUILD)/signoff-ci/cmb_top_1200mhz.bench
