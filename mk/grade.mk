# 1.2 GHz grade: design descriptions and sign-off of both levels

GRADE_TREE = $(BUILD)/grade/tree
GRADE_PATCHES = grade/rtl.patch grade/model.patch grade/bench.patch
GRADE_SOURCES = $(BUILD)/grade/sources
GRADE_DESIGNS = $(BUILD)/grade/designs
GRADE_PERIOD_NS = 0.833

.PHONY: grade-tree grade-model-tests grade-designs signoff-bank1200 signoff-top1200 signoff-function-bank1200 signoff-function-top1200

# Take release 1.1's patched copy and apply the grade's repairs to a copy of
# it, so that releases 1.0 and 1.1 keep their sources.
grade-tree: eco-tree
	@$(STAGE) --name grade-tree --stamp $(BUILD)/grade/stamps/tree \
	  --inputs $(ECO_PATCHES) $(GRADE_PATCHES) eco/design_json.py designs/cmb_bank.json designs/cmb_top.json \
	    $(ECO_COPIED) \
	  --outputs $(GRADE_SOURCES)/cmb_bank.json $(GRADE_SOURCES)/cmb_top.json -- \
	  sh -c 'set -e; rm -rf $(GRADE_TREE); mkdir -p $(BUILD)/grade; cp -r $(ECO_TREE) $(GRADE_TREE); \
	    for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_TREE) < $$patch; echo "grade-tree: applied $$patch"; done; \
	    for level in cmb_bank cmb_top; do \
	      $(PYTHON) eco/design_json.py --design designs/$$level.json --tree $(GRADE_TREE) --out $(GRADE_SOURCES)/$$level.json; \
	    done'

# model self-tests of the grade
grade-model-tests: grade-tree
	cd $(GRADE_TREE) && $(PYTHON) -m unittest discover -s model -p "test_*.py" -v

# Take the repaired descriptions and set the grade's clock and layout
# settings.
grade-designs: grade-tree
	@$(STAGE) --name grade-designs --stamp $(BUILD)/grade/stamps/designs \
	  --inputs $(GRADE_SOURCES)/cmb_bank.json $(GRADE_SOURCES)/cmb_top.json grade/design_json.py \
	    flow/bank1200/config.mk flow/top1200/config.mk $(bank1200_SDC) $(TOP1200_SDC) \
	  --outputs $(GRADE_DESIGNS)/cmb_bank.json $(GRADE_DESIGNS)/cmb_top.json -- \
	  sh -c 'set -e; \
	    $(PYTHON) grade/design_json.py --design $(GRADE_SOURCES)/cmb_bank.json --period-ns $(GRADE_PERIOD_NS) \
	      --config flow/bank1200/config.mk --sdc $(bank1200_SDC) --out $(GRADE_DESIGNS)/cmb_bank.json; \
	    $(PYTHON) grade/design_json.py --design $(GRADE_SOURCES)/cmb_top.json --period-ns $(GRADE_PERIOD_NS) \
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

# Release 2.0: both grade levels to GDS, the sign-off command on each, the
# own checks and the hand-off views, in folders of their own.
GRADE_OVERRIDES = bank_BUILD=$(BUILD)/bank1200 TOP_BUILD=$(BUILD)/top1200 \
  TOP_RESULTS=$(abspath $(BUILD))/top1200/orfs/results/asap7/cmb_top/base \
  TOP_RESULTS_DIR=$(abspath $(BUILD))/top1200/orfs/results/asap7/cmb_top/base \
  TOP_BANK_VIEWS=$(abspath $(BUILD))/bank1200/views bank_VT="$(bank1200_VT)" TOP_VT="RVT LVT SLVT" \
  SIGNOFF_SUFFIX=_1200mhz HANDOFF_GRADE=_1200mhz HANDOFF_BANK_CONFIG=signoff/cmb_bank_1200mhz.toml \
  HANDOFF=$(BUILD)/grade/handoff CHECKS_BUILD=$(BUILD)/grade/checks FLAT_REPORTS=$(BUILD)/grade/checks/flat
GRADE_TARGETS = s/\tbank-\([a-z]*\)\t/\tbank1200-\1\t/; s/\ttop-\(finish\|views\|floorplan\)\t/\ttop1200-\1\t/; \
  s/\thandoff-\(bank\|top\)\t/\thandoff-1200\t/; s/\tcheck-flat-timing\t/\tcheck-own-1200\t/

.PHONY: signoff-1200 check-own-1200 handoff-1200 handoff-sdc-check-1200

signoff-1200:
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory bank1200-gds bank1200-views || status=1; \
	$(MAKE) --no-print-directory signoff-bank1200 > $(BUILD)/signoff/cmb_bank_1200mhz.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory top1200-layout top1200-views || status=1; \
	wait $$bank || status=1; \
	tail -3 $(BUILD)/signoff/cmb_bank_1200mhz.log; \
	$(MAKE) --no-print-directory signoff-top1200 || status=1; \
	$(MAKE) --no-print-directory check-own-1200 || status=1; \
	$(MAKE) --no-print-directory handoff-1200 || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check-1200 || status=1; \
	exit $$status

check-own-1200:
	env CHECKS_RELEASE=2.0 $(MAKE) --no-print-directory check-own $(GRADE_OVERRIDES)

handoff-1200:
	env CHECKS_RELEASE=2.0 $(MAKE) --no-print-directory handoff-views $(GRADE_OVERRIDES)
	sed -i -e '$(GRADE_TARGETS)' $(BUILD)/grade/handoff/MANIFEST.tsv

handoff-sdc-check-1200:
	env CHECKS_RELEASE=2.0 $(MAKE) --no-print-directory handoff-sdc-check $(GRADE_OVERRIDES)
