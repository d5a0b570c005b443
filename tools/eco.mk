# Release 1.1: metal-only change of each level on release 1.0's database

ECO_BUILD = $(BUILD)/eco

# Start from a copy of the level's final database in a flow folder of its
# own, rewire the spares, route and finish it there. The floorplan is
# release 1.0's.
# $(1) is the level, $(2) its flow command with the work folder replaced.
define eco_level_rules
$(1)_ECO_BUILD = $(ECO_BUILD)/$(1)
$(1)_ECO_ORFS = $(abspath $(ECO_BUILD))/$(1)/orfs
$(1)_ECO_RESULTS = $$($(1)_ECO_ORFS)/results/asap7/$$($(1)_ECO_TOP)/base

.PHONY: $(1)-eco11
$(1)-eco11: $$($(1)_ECO_NEEDS)
	@$$(STAGE) --name $(1)-eco11 --stamp $$($(1)_ECO_BUILD)/stamps/eco11 \
	  --inputs $$($(1)_ECO_START)/6_final.odb $$($(1)_ECO_START)/6_final.sdc $$($(1)_ECO_INPUTS) \
	    eco/$$($(1)_ECO_TOP).gates.tcl flow/eco/spare_change.tcl flow/common/route_faults.tcl \
	  --outputs $$($(1)_ECO_BUILD)/final.def $$($(1)_ECO_BUILD)/final.v $$($(1)_ECO_BUILD)/final.gds -- \
	  sh -c 'set -e; rm -rf $$($(1)_ECO_ORFS); mkdir -p $$($(1)_ECO_RESULTS) $$($(1)_ECO_BUILD); \
	    cp $$($(1)_ECO_START)/6_final.odb $$($(1)_ECO_START)/6_final.sdc $$($(1)_ECO_START)/5_route.sdc $$($(1)_ECO_RESULTS)/; \
	    env ECO_GATES=$(abspath eco/$$($(1)_ECO_TOP).gates.tcl) ECO_RECORD=$(abspath $$($(1)_ECO_BUILD))/changes.txt $$($(1)_ECO_ENV) \
	      $(2) run RUN_SCRIPT=$(abspath flow/eco/spare_change.tcl) RUN_LOG_NAME_STEM=7_eco > $$($(1)_ECO_BUILD)/eco.log 2>&1 || \
	      { tail -20 $$($(1)_ECO_BUILD)/eco.log; exit 1; }; \
	    grep "^eco: [0-9]* [a-z]* cells used" $$($(1)_ECO_BUILD)/eco.log; \
	    cp $$($(1)_ECO_RESULTS)/5_eco.odb $$($(1)_ECO_RESULTS)/6_1_fill.odb; \
	    cp $$($(1)_ECO_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc; \
	    $(2) do-6_final.sdc do-6_report do-gds > $$($(1)_ECO_BUILD)/finish.log 2>&1 || \
	      { tail -20 $$($(1)_ECO_BUILD)/finish.log; exit 1; }; \
	    for view in def v gds; do cp $$($(1)_ECO_RESULTS)/6_final.$$$$view $$($(1)_ECO_BUILD)/final.$$$$view; done; \
	    rm -rf $$($(1)_ECO_BUILD)/floorplan; cp -r $$($(1)_ECO_FLOORPLAN) $$($(1)_ECO_BUILD)/floorplan'
endef

# partition: release 1.0 rebuilt where it is missing
bank_ECO_TOP = cmb_bank
bank_ECO_START = $(bank_RESULTS)
bank_ECO_NEEDS = bank-gds
bank_ECO_FLOORPLAN = $(bank_BUILD)/floorplan
$(eval $(call eco_level_rules,bank,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(bank_CONFIG)) WORK_HOME=$(abspath $(ECO_BUILD))/bank/orfs LEVEL_BUILD=$(abspath $(bank_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(bank_LAYOUT_DONT_USE)"))

# Partition views of release 1.1, one corner a session, for the top.
bank_ECO_VIEWS = $(bank_ECO_BUILD)/views
.PHONY: bank-eco11-views
bank-eco11-views: bank-eco11
	@$(STAGE) --name bank-eco11-views --stamp $(bank_ECO_BUILD)/stamps/views \
	  --inputs $(bank_ECO_BUILD)/stamps/eco11 $(bank_SDC) tools/bank_views.tcl \
	  --outputs $(bank_ECO_VIEWS)/cmb_bank.lef $(foreach corner,slow fast typical,$(bank_ECO_VIEWS)/cmb_bank_$(corner).lib) -- \
	  sh -c 'set -e; mkdir -p $(bank_ECO_VIEWS); \
	    grep -v set_driving_cell $(bank_SDC) > $(bank_ECO_VIEWS)/views.sdc; \
	    for corner in slow:SS fast:FF typical:TT; do \
	      env VIEW_CORNER=$${corner%%:*} VIEW_DB=$(bank_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(bank_ECO_RESULTS)/6_final.spef \
	        VIEW_SDC=$(bank_ECO_VIEWS)/views.sdc VIEW_OUT=$(bank_ECO_VIEWS) VIEW_LEFS="$(bank_LEFS)" \
	        VIEW_LIBS="$(call corner_libs,$${corner##*:},$(bank_VT)) $(bank_MACRO_LIBS)" \
	        $(LAYPNR) -threads $(THREADS) -exit tools/bank_views.tcl > $(bank_ECO_VIEWS)/$${corner%%:*}.log 2>&1 || \
	        { tail -20 $(bank_ECO_VIEWS)/$${corner%%:*}.log; exit 1; }; \
	      grep "^views:" $(bank_ECO_VIEWS)/$${corner%%:*}.log; \
	    done'

# top level on release 1.1's partition
top_ECO_TOP = cmb_top
top_ECO_START = $(TOP_RESULTS)
top_ECO_NEEDS = top-layout bank-eco11-views
top_ECO_INPUTS = $(bank_ECO_BUILD)/stamps/views
top_ECO_FLOORPLAN = $(TOP_BUILD)/floorplan

# The top's change takes new cells: the spares could not carry it with
# timing met (runs/release-1.1.rst).
top_ECO_ENV = ECO_NEW_CELLS=1
$(eval $(call eco_level_rules,top,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  LAYER_PARASITICS_FILE=$(abspath tools/top_settings.tcl) TOP_AREA_PER_PERIOD=$(TOP_AREA_PER_PERIOD) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(ECO_BUILD))/top/orfs LEVEL_BUILD=$(abspath $(TOP_BUILD)) \
  PARTITION_VIEWS=$(abspath $(ECO_BUILD))/bank/views PARTITION_TIMING=$(abspath $(ECO_BUILD))/bank/views \
  PARTITION_GDS=$(abspath $(ECO_BUILD))/bank/final.gds \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)"))

# Resynthesize the patched RTL of each level, the reference of the
# equivalence check of release 1.1.
ECO_TREE_STAMP = $(ECO_BUILD)/stamps/tree
.PHONY: bank-eco11-synth top-eco11-synth
bank-eco11-synth: eco-tree
	@$(STAGE) --name bank-eco11-synth --stamp $(bank_ECO_BUILD)/stamps/synth \
	  --inputs $(ECO_TREE_STAMP) $(bank_SDC) tools/synth.tcl --outputs $(bank_ECO_BUILD)/synth/netlist.v -- \
	  env SYNTH_TOP=$(bank_TOP) SYNTH_OUT=$(bank_ECO_BUILD)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(bank_LIBS)" SYNTH_MACRO_LIBS="$(bank_MACRO_LIBS)" SYNTH_LEFS="$(bank_LEFS)" \
	  SYNTH_DONT_USE="$(bank_DONT_USE)" SYNTH_PARAMETERS="$(bank_PARAMETERS)" \
	  SYNTH_RTL="$(addprefix $(ECO_TREE)/,$(bank_RTL))" SYNTH_SDC=$(bank_SDC) \
	  $(GATESYN) tools/synth.tcl

top-eco11-synth: eco-tree top-budget-views
	@$(STAGE) --name top-eco11-synth --stamp $(top_ECO_BUILD)/stamps/synth \
	  --inputs $(ECO_TREE_STAMP) $(TOP_SDC) tools/top_synth.tcl $(TOP_BANK_LIB) \
	  --outputs $(top_ECO_BUILD)/synth/cmb_top.v -- \
	  sh -c 'set -e; mkdir -p $(top_ECO_BUILD)/synth; \
	    env TOP_RTL="$(addprefix $(ECO_TREE)/,$(TOP_RTL))" $(GATESYN) tools/top_synth.tcl $(top_ECO_BUILD)/synth \
	      > $(top_ECO_BUILD)/synth/synth.log 2>&1 || (tail -30 $(top_ECO_BUILD)/synth/synth.log; exit 1); \
	    grep -E "FLOW-040" $(top_ECO_BUILD)/synth/synth.log | head -3'
