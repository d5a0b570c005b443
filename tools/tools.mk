# Tool commands and stage rules for each level

THREADS ?= 8
PYTHON ?= python3
BUILD ?= build
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
ASAP7 = $(FLOW_HOME)/platforms/asap7
STAGE = $(PYTHON) flow/common/stage.py

# Liberty of the cells at one corner (SS, FF, TT) for a list of thresholds
corner_libs = $(foreach vt,$(2),\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
slow_libs = $(call corner_libs,SS,$(1))
cell_lefs = $(foreach vt,$(1),$(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Rules of one level: $(1) is the level, whose variables are $(1)_TOP, _RTL,
# _SDC, _PARAMETERS, _VT, _MACROS, _DONT_USE and _CONFIG, and optionally
# _LAYOUT_DONT_USE, which replaces _DONT_USE in the layout flow, _VIEWS_SCRIPT,
# and _EXTRA_INPUTS and _EXTRA_LATE_INPUTS for settings shared with another
# level.
define level_rules
$(1)_BUILD = $(BUILD)/$(1)
$(1)_NETLIST = $$($(1)_BUILD)/synth/netlist.v
$(1)_ORFS = $(abspath $(BUILD))/$(1)/orfs
$(1)_RESULTS = $$($(1)_ORFS)/results/asap7/$$($(1)_TOP)/base
$(1)_LIBS = $$(call slow_libs,$$($(1)_VT))
$(1)_MACRO_LIBS = $$(foreach macro,$$($(1)_MACROS),$(ASAP7)/lib/NLDM/$$(macro).lib)
$(1)_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $$(call cell_lefs,$$($(1)_VT)) $$(foreach macro,$$($(1)_MACROS),$(ASAP7)/lef/$$(macro).lef)
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_ORFS) LEVEL_BUILD=$(abspath $$($(1)_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$$(or $$($(1)_LAYOUT_DONT_USE),$$($(1)_DONT_USE))"
$(1)_LATE_INPUTS = $$(wildcard flow/$(1)/cts*) $$($(1)_EXTRA_LATE_INPUTS)
$(1)_FLOW_INPUTS = $$($(1)_CONFIG) $$($(1)_SDC) $$(filter-out $$($(1)_LATE_INPUTS),$$(wildcard flow/$(1)/*.tcl flow/$(1)/*.py)) $$(wildcard flow/common/*.tcl flow/common/*.py) $$($(1)_EXTRA_INPUTS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-def $(1)-picture $(1)-equivalence $(1)-check
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-final-picture $(1)-final-equivalence

# synthesis
$(1)-synth:
	@$$(STAGE) --name $(1)-synth --stamp $$($(1)_BUILD)/stamps/synth \
	  --inputs $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl --outputs $$($(1)_NETLIST) -- \
	  env SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$($(1)_BUILD)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" \
	  SYNTH_DONT_USE="$$($(1)_DONT_USE)" SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	  SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	  $(GATESYN) tools/synth.tcl

# floorplan: generator, then the flow's floorplan steps
$(1)-floorplan: $(1)-synth
	@$$(STAGE) --name $(1)-floorplan --stamp $$($(1)_BUILD)/stamps/floorplan \
	  --inputs $$($(1)_BUILD)/stamps/synth $$($(1)_FLOW_INPUTS) \
	  --outputs $$($(1)_RESULTS)/2_floorplan.odb -- \
	  sh -c 'set -e; \
	    $(PYTHON) flow/$(1)/floorplan.py --netlist $$($(1)_NETLIST) --lef $$($(1)_LEFS) --out $$($(1)_BUILD)/floorplan; \
	    mkdir -p $$($(1)_RESULTS); \
	    cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v; \
	    cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	    $$($(1)_FLOW) do-1_synth do-floorplan'

# placement with scan stitching and setup repair
$(1)-place: $(1)-floorplan
	@$$(STAGE) --name $(1)-place --stamp $$($(1)_BUILD)/stamps/place \
	  --inputs $$($(1)_BUILD)/stamps/floorplan $$($(1)_FLOW_INPUTS) \
	  --outputs $$($(1)_RESULTS)/3_place.odb -- \
	  $$($(1)_FLOW) do-place

# clock tree, with setup and hold repair at both corners
$(1)-cts: $(1)-place
	@$$(STAGE) --name $(1)-cts --stamp $$($(1)_BUILD)/stamps/cts \
	  --inputs $$($(1)_BUILD)/stamps/place $$($(1)_LATE_INPUTS) \
	  --outputs $$($(1)_RESULTS)/4_cts.odb -- \
	  $$($(1)_FLOW) do-cts

# global route with repair on its parasitics
$(1)-grt: $(1)-cts
	@$$(STAGE) --name $(1)-grt --stamp $$($(1)_BUILD)/stamps/grt \
	  --inputs $$($(1)_BUILD)/stamps/cts \
	  --outputs $$($(1)_RESULTS)/5_1_grt.odb -- \
	  $$($(1)_FLOW) do-grt

# detailed route and fill cells
$(1)-route: $(1)-grt
	@$$(STAGE) --name $(1)-route --stamp $$($(1)_BUILD)/stamps/route \
	  --inputs $$($(1)_BUILD)/stamps/grt \
	  --outputs $$($(1)_RESULTS)/5_route.odb -- \
	  $$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: repair, incremental routing and fill
$(1)-eco: $(1)-route
	@$$(STAGE) --name $(1)-eco --stamp $$($(1)_BUILD)/stamps/eco \
	  --inputs $$($(1)_BUILD)/stamps/route $$($(1)_CONFIG) flow/common/eco.tcl flow/common/route_faults.tcl tools/eco_repair.tcl \
	  --outputs $$($(1)_RESULTS)/5_eco.odb $$($(1)_BUILD)/eco/changes.txt -- \
	  sh -c 'set -e; mkdir -p $$($(1)_BUILD)/eco; rm -f $$($(1)_RESULTS)/5_eco.odb $$($(1)_BUILD)/eco/changes.txt; \
	    env ECO_RECORD=$(abspath $$($(1)_BUILD))/eco/changes.txt ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
	    $$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco'

# final database, DEF, netlist and parasitics from the ECO's database
$(1)-final: $(1)-eco
	@$$(STAGE) --name $(1)-final --stamp $$($(1)_BUILD)/stamps/final \
	  --inputs $$($(1)_BUILD)/stamps/eco \
	  --outputs $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v -- \
	  sh -c 'set -e; \
	    cp $$($(1)_RESULTS)/5_eco.odb $$($(1)_RESULTS)/6_1_fill.odb; \
	    $$($(1)_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	    cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final.def; \
	    cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final.v'

# GDS, streamed beside the final DEF so that its LEF paths hold
$(1)-gds: $(1)-final
	@$$(STAGE) --name $(1)-gds --stamp $$($(1)_BUILD)/stamps/gds \
	  --inputs $$($(1)_BUILD)/stamps/final \
	  --outputs $$($(1)_BUILD)/final.gds -- \
	  sh -c 'set -e; \
	    $$($(1)_FLOW) do-gds; \
	    cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final.gds'

# timing views at each corner and the abstract, for the level above
$(1)_VIEWS = $$($(1)_BUILD)/views
$(1)_VIEWS_TCL = $$(or $$($(1)_VIEWS_SCRIPT),tools/$(1)_views.tcl)
$(1)-views: $(1)-final
	@$$(STAGE) --name $(1)-views --stamp $$($(1)_BUILD)/stamps/views \
	  --inputs $$($(1)_BUILD)/stamps/final $$($(1)_SDC) $$($(1)_VIEWS_TCL) \
	  --outputs $$($(1)_VIEWS)/$$($(1)_TOP).lef $$(foreach corner,slow fast typical,$$($(1)_VIEWS)/$$($(1)_TOP)_$$(corner).lib $$($(1)_VIEWS)/$$($(1)_TOP)_$$(corner).mean) -- \
	  sh -c 'set -e; mkdir -p $$($(1)_VIEWS); \
	    grep -v set_driving_cell $$($(1)_SDC) > $$($(1)_VIEWS)/views.sdc; \
	    for corner in slow:SS fast:FF typical:TT; do \
	      env VIEW_CORNER=$$$${corner%%:*} VIEW_DB=$$($(1)_RESULTS)/6_final.odb VIEW_SPEF=$$($(1)_RESULTS)/6_final.spef \
	        VIEW_SDC=$$($(1)_VIEWS)/views.sdc VIEW_OUT=$$($(1)_VIEWS) VIEW_LEFS="$$($(1)_LEFS)" \
	        VIEW_LIBS="$$(call corner_libs,$$$${corner##*:},$$($(1)_VT)) $$($(1)_MACRO_LIBS)" \
	        $(LAYPNR) -threads $(THREADS) -exit $$($(1)_VIEWS_TCL); \
	    done'

# placed DEF and netlist for other tools
$(1)-def: $(1)-place
	@$$(STAGE) --name $(1)-def --stamp $$($(1)_BUILD)/stamps/def \
	  --inputs $$($(1)_BUILD)/stamps/place tools/write_views.tcl \
	  --outputs $$($(1)_BUILD)/placed.def $$($(1)_BUILD)/placed.v -- \
	  env VIEW_DB=$$($(1)_RESULTS)/3_place.odb VIEW_OUT=$$($(1)_BUILD)/placed \
	  VIEW_LEFS="$$($(1)_LEFS)" $(LAYPNR) -threads $(THREADS) -exit tools/write_views.tcl

# picture of the placed partition
$(1)-picture: $(1)-def
	@$$(STAGE) --name $(1)-picture --stamp $$($(1)_BUILD)/stamps/picture \
	  --inputs $$($(1)_BUILD)/stamps/def flow/common/picture.tcl \
	  --outputs $$($(1)_BUILD)/placed.png -- \
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_BUILD)/placed.def \
	  PICTURE_LEFS="$$($(1)_LEFS)" PICTURE_OUT=$$($(1)_BUILD)/placed.png \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# picture of the routed partition
$(1)-final-picture: $(1)-final
	@$$(STAGE) --name $(1)-final-picture --stamp $$($(1)_BUILD)/stamps/final-picture \
	  --inputs $$($(1)_BUILD)/stamps/final flow/common/picture.tcl \
	  --outputs $$($(1)_BUILD)/final.png -- \
	  env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_BUILD)/final.def \
	  PICTURE_LEFS="$$($(1)_LEFS)" PICTURE_OUT=$$($(1)_BUILD)/final.png \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl

# floorplan and scan targets on the placed design
$(1)-check: $(1)-def
	$(PYTHON) flow/check_floorplan.py --def $$($(1)_BUILD)/placed.def --config $$($(1)_CONFIG) \
	  --netlist $$($(1)_NETLIST) --lef $$($(1)_LEFS)

# equivalence of the placed netlist, with scan held off
$(1)-equivalence: $(1)-def
	@$$(STAGE) --name $(1)-equivalence --stamp $$($(1)_BUILD)/stamps/eqcheck \
	  --inputs $$($(1)_BUILD)/stamps/def $$($(1)_RTL) tools/eqcheck.sh \
	  --outputs $$($(1)_BUILD)/eqcheck/report.json -- \
	  env EQ_TOP=$$($(1)_TOP) EQ_RTL="$$($(1)_RTL)" EQ_NETLIST=$$($(1)_BUILD)/placed.v \
	  EQ_LIBS="$$($(1)_LIBS)" EQ_MACRO_LIBS="$$($(1)_MACRO_LIBS)" EQ_PARAMETERS="$$($(1)_PARAMETERS)" \
	  EQ_DIR=$$($(1)_BUILD)/eqcheck EQ_THREADS=$(THREADS) EQ_RESET=rst_n \
	  EQ_STAGES=$$($(1)_BUILD)/synth/stages \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/eqcheck.sh

# equivalence of the routed netlist, with scan held off
$(1)-final-equivalence: $(1)-final
	@$$(STAGE) --name $(1)-final-equivalence --stamp $$($(1)_BUILD)/stamps/final-eqcheck \
	  --inputs $$($(1)_BUILD)/stamps/final $$($(1)_RTL) tools/eqcheck.sh \
	  --outputs $$($(1)_BUILD)/final-eqcheck/report.json -- \
	  env EQ_TOP=$$($(1)_TOP) EQ_RTL="$$($(1)_RTL)" EQ_NETLIST=$$($(1)_BUILD)/final.v \
	  EQ_LIBS="$$($(1)_LIBS)" EQ_MACRO_LIBS="$$($(1)_MACRO_LIBS)" EQ_PARAMETERS="$$($(1)_PARAMETERS)" \
	  EQ_DIR=$$($(1)_BUILD)/final-eqcheck EQ_THREADS=$(THREADS) EQ_RESET=rst_n \
	  EQ_STAGES=$$($(1)_BUILD)/synth/stages \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/eqcheck.sh
endef

include flow/bank/level.mk
$(eval $(call level_rules,bank))
