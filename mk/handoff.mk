# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
TOP_RESULTS_DIR = $(abspath $(BUILD))/top/orfs/results/asap7/cmb_top/base

# view name, then the built file it is copied from
bank_HANDOFF_VIEWS = \
  cmb_bank.gds:$(bank_BUILD)/final.gds \
  cmb_bank.lef:$(bank_BUILD)/views/cmb_bank.lef \
  cmb_bank_slow.lib:$(bank_BUILD)/views/cmb_bank_slow.lib \
  cmb_bank_fast.lib:$(bank_BUILD)/views/cmb_bank_fast.lib \
  cmb_bank_typical.lib:$(bank_BUILD)/views/cmb_bank_typical.lib \
  cmb_bank.v:$(bank_BUILD)/final.v \
  cmb_bank.spef:$(bank_RESULTS)/6_final.spef \
  cmb_bank_func.sdc:constraints/cmb_bank_func.sdc \
  cmb_bank_shift.sdc:constraints/cmb_bank_shift.sdc \
  cmb_bank_budgets.toml:signoff/cmb_bank.toml \
  cmb_bank_pins.tcl:$(bank_BUILD)/floorplan/pins.tcl \
  cmb_bank_floorplan.json:$(bank_BUILD)/floorplan/floorplan.json
top_HANDOFF_VIEWS = \
  cmb_top.gds:$(TOP_BUILD)/final.gds \
  cmb_top.lef:$(TOP_BUILD)/views/cmb_top.lef \
  cmb_top_slow.lib:$(TOP_BUILD)/views/cmb_top_slow.lib \
  cmb_top_fast.lib:$(TOP_BUILD)/views/cmb_top_fast.lib \
  cmb_top.v:$(TOP_RESULTS_DIR)/6_final.v \
  cmb_top.spef:$(TOP_RESULTS_DIR)/6_final.spef \
  cmb_top_func.sdc:constraints/cmb_top_func.sdc \
  cmb_top_shift.sdc:constraints/cmb_top_shift.sdc \
  cmb_top_pins.tcl:$(TOP_BUILD)/floorplan/pins.tcl \
  cmb_top_floorplan.json:$(TOP_BUILD)/floorplan/floorplan.json \
  cmb_top_bumps.toml:signoff/cmb_top.bumps.toml

# flat timing reports of both levels, from make check-flat-timing
FLAT_REPORTS = $(BUILD)/checks/flat
flat_HANDOFF_VIEWS = $(foreach mode,func shift,$(foreach corner,slow fast, \
  $(mode)_$(corner).log:$(FLAT_REPORTS)/$(mode)/$(corner).log \
  $(mode)_$(corner)_budgets.tsv:$(FLAT_REPORTS)/$(mode)/$(corner)_budgets.tsv))

.PHONY: handoff handoff-bank handoff-top handoff-flat

# Copy each view, and fail on any that has not been built.
define copy_views
	@mkdir -p $(HANDOFF)/$(1)
	@missing=0; for pair in $(2); do \
	  view=$${pair%%:*}; source=$${pair#*:}; \
	  if [ -s "$$source" ]; then cp "$$source" $(HANDOFF)/$(1)/$$view; echo "handoff: $(1)/$$view"; \
	  else echo "handoff: MISSING $(1)/$$view ($$source)"; missing=1; fi; \
	done; exit $$missing
endef

handoff-bank: bank-gds bank-views
	$(call copy_views,cmb_bank,$(bank_HANDOFF_VIEWS))

handoff-top: top-views
	$(call copy_views,cmb_top,$(top_HANDOFF_VIEWS))

handoff-flat:
	$(call copy_views,flat_timing,$(flat_HANDOFF_VIEWS))

handoff: handoff-bank handoff-top handoff-flat
