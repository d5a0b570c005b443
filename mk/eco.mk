# Release 1.1: the patched copy of the tree, its model and function checks

ECO_TREE = $(BUILD)/eco/tree
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED = rtl tb model tests sim
ECO_DESIGNS = $(BUILD)/eco/designs

.PHONY: eco-tree eco-model-tests eco-function-bank eco-function-top

# Copy the released sources and apply the patches there, so that release
# 1.0's files stay as they are.
eco-tree:
	@$(STAGE) --name eco-tree --stamp $(BUILD)/eco/stamps/tree \
	  --inputs $(ECO_PATCHES) eco/design_json.py designs/cmb_bank.json designs/cmb_top.json \
	    $(ECO_COPIED) \
	  --outputs $(ECO_DESIGNS)/cmb_bank.json $(ECO_DESIGNS)/cmb_top.json -- \
	  sh -c 'set -e; rm -rf $(ECO_TREE); mkdir -p $(ECO_TREE); \
	    cp -r $(ECO_COPIED) $(ECO_TREE)/; \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch; echo "eco-tree: applied $$patch"; done; \
	    for level in cmb_bank cmb_top; do \
	      $(PYTHON) eco/design_json.py --design designs/$$level.json --tree $(ECO_TREE) --out $(ECO_DESIGNS)/$$level.json; \
	    done'

# model self-tests of release 1.1
eco-model-tests: eco-tree
	cd $(ECO_TREE) && $(PYTHON) -m unittest discover -s model -p "test_*.py" -v

# function checks of release 1.1 on its RTL
eco-function-bank: eco-tree
	signoff run signoff/cmb_bank_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_bank_eco

eco-function-top: eco-tree
	signoff run signoff/cmb_top_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/cmb_top_eco

# Release 1.1's layout, sign-off, own checks and hand-off views; release
# 1.0 is rebuilt first where it is missing.
ECO_OVERRIDES = bank_BUILD=$(BUILD)/eco/bank TOP_BUILD=$(BUILD)/eco/top \
  TOP_RESULTS=$(abspath $(BUILD))/eco/top/orfs/results/asap7/cmb_top/base \
  TOP_RESULTS_DIR=$(abspath $(BUILD))/eco/top/orfs/results/asap7/cmb_top/base \
  TOP_BANK_VIEWS=$(abspath $(BUILD))/eco/bank/views SIGNOFF_SUFFIX=_eco \
  HANDOFF=$(BUILD)/eco/handoff CHECKS_BUILD=$(BUILD)/eco/checks FLAT_REPORTS=$(BUILD)/eco/checks/flat
ECO_TARGETS = s/\tbank-gds\t/\tbank-eco11\t/; s/\tbank-final\t/\tbank-eco11\t/; s/\tbank-views\t/\tbank-eco11-views\t/; \
  s/\ttop-finish\t/\ttop-eco11\t/; s/\ttop-views\t/\ttop-eco11-views\t/; s/\thandoff-\(bank\|top\)\t/\thandoff-eco11\t/; \
  s/\tcheck-flat-timing\t/\tcheck-own-eco11\t/

.PHONY: signoff-eco11 signoff-bank-eco11 signoff-top-eco11 top-eco11-views top-eco11-picture check-own-eco11 handoff-eco11 handoff-sdc-check-eco11

signoff-eco11:
	@status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory bank-eco11-synth bank-eco11-views || status=1; \
	$(MAKE) --no-print-directory signoff-bank-eco11 > $(BUILD)/signoff/cmb_bank_eco.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory top-eco11 top-eco11-synth top-eco11-views || status=1; \
	wait $$bank || status=1; \
	tail -3 $(BUILD)/signoff/cmb_bank_eco.log; \
	$(MAKE) --no-print-directory signoff-top-eco11 || status=1; \
	$(MAKE) --no-print-directory check-own-eco11 || status=1; \
	$(MAKE) --no-print-directory handoff-eco11 || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check-eco11 || status=1; \
	exit $$status

signoff-bank-eco11:
	signoff run signoff/cmb_bank_eco.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_bank_eco

signoff-top-eco11:
	signoff run signoff/cmb_top_eco.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/cmb_top_eco

# the top's own timing views and abstract of release 1.1
top-eco11-views: top-eco11
	$(MAKE) --no-print-directory top-views $(ECO_OVERRIDES)

# picture of release 1.1's top for the README
top-eco11-picture: top-eco11
	$(MAKE) --no-print-directory top-final-picture $(ECO_OVERRIDES)

check-own-eco11:
	env CHECKS_RELEASE=1.1 $(MAKE) --no-print-directory check-own $(ECO_OVERRIDES)

handoff-eco11:
	env CHECKS_RELEASE=1.1 $(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES)
	sed -i -e '$(ECO_TARGETS)' $(BUILD)/eco/handoff/MANIFEST.tsv

handoff-sdc-check-eco11:
	env CHECKS_RELEASE=1.1 $(MAKE) --no-print-directory handoff-sdc-check $(ECO_OVERRIDES)
