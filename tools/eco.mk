# Release 1.1: metal-only change of each level on release 1.0's database

ECO_BUILD = $(BUILD)/eco

# Start from a copy of the level's final database in a flow folder of its
# own, rewire the spares, route and finish it there.
# $(1) is the level, $(2) its flow command with the work folder replaced.
define eco_level_rules
$(1)_ECO_BUILD = $(ECO_BUILD)/$(1)
$(1)_ECO_ORFS = $(abspath $(ECO_BUILD))/$(1)/orfs
$(1)_ECO_RESULTS = $$($(1)_ECO_ORFS)/results/asap7/$$($(1)_ECO_TOP)/base

.PHONY: $(1)-eco11
$(1)-eco11:
	@mkdir -p $$($(1)_ECO_RESULTS) $$($(1)_ECO_BUILD)
	cp $$($(1)_ECO_START)/6_final.odb $$($(1)_ECO_START)/6_final.sdc $$($(1)_ECO_START)/5_route.sdc $$($(1)_ECO_RESULTS)/
	env ECO_GATES=$(abspath eco/$$($(1)_ECO_TOP).gates.tcl) ECO_RECORD=$(abspath $$($(1)_ECO_BUILD))/changes.txt \
	  $(2) run RUN_SCRIPT=$(abspath flow/common/eco_spares.tcl) RUN_LOG_NAME_STEM=7_eco 2>&1 | tee $$($(1)_ECO_BUILD)/eco.log
	cp $$($(1)_ECO_RESULTS)/5_eco.odb $$($(1)_ECO_RESULTS)/6_1_fill.odb
	cp $$($(1)_ECO_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	$(2) do-6_final.sdc do-6_report do-gds
	cp $$($(1)_ECO_RESULTS)/6_final.def $$($(1)_ECO_RESULTS)/6_final.v $$($(1)_ECO_RESULTS)/6_final.gds $$($(1)_ECO_BUILD)/
endef

bank_ECO_TOP = cmb_bank
bank_ECO_START = $(bank_RESULTS)
$(eval $(call eco_level_rules,bank,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(bank_CONFIG)) WORK_HOME=$(abspath $(ECO_BUILD))/bank/orfs LEVEL_BUILD=$(abspath $(bank_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(bank_LAYOUT_DONT_USE)"))
