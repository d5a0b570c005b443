# Top level synthesis and layout through placement

TOP_BUILD ?= build/top
TOP_CONFIG ?= flow/top/config.mk
TOP_SETTINGS ?= tools/top_settings.tcl
TOP_ECO_REPAIR ?= tools/eco_repair.tcl
TOP_BANK_CONFIG ?= signoff/cmb_bank.toml
TOP_THREADS ?= 8
LAYOUT_TOOL := $(LAYPNR)
TOP_ORFS = $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/cmb_top/base

# synthesis inputs
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_VT ?= RVT LVT
export TOP_LIBS = $(foreach vt,$(TOP_VT),$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TOP_ROUTE_LIBS = $(TOP_LIBS) $(TOP_BANK_LIB)
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx[2-8]* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Layout frees the delay cells HB1xp67 to HB4xp67 for hold repair, as the
# partition's layout does.
TOP_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67* INVxp67* NAND2xp67* NOR2xp67* OAI31xp67* \
  SDF* ICGx[2-8]* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_BANK_VIEWS ?= $(abspath $(BUILD))/bank/views
TOP_BANK_GDS ?= $(abspath $(BUILD))/bank/final.gds
TOP_BUDGET_VIEWS = $(abspath $(TOP_BUILD))/budget_views
export TOP_BANK_LIB = $(TOP_BUDGET_VIEWS)/cmb_bank_slow.lib
export TOP_RTL ?= rtl/common/cmb_pkg.sv $(filter-out rtl/common/cmb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    rtl/top/cmb_top_pkg.sv $(filter-out rtl/top/cmb_top_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
    rtl/bank/cmb_bank_pkg.sv rtl/bank/cmb_bank.sv
export TOP_SDC = constraints/cmb_top_func.sdc
export TOP_THREADS

.PHONY: top-budget-views top-views top-layout top-synth top-floorplan top-place top-cts top-grt top-detail-route top-eco top-finish top-timing top-def top-route top-picture top-final-picture top-report

# inputs of the layout stages
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_FLOW_INPUTS = flow/top/config.mk flow/top/cts.mk $(TOP_SDC) $(wildcard flow/top/*.tcl flow/top/*.py flow/common/*.tcl flow/common/*.py) $(TOP_EXTRA_INPUTS)
TOP_BANK_LIMITS = $(TOP_BANK_CONFIG:.toml=.limits.toml)
TOP_PARTITION_INPUTS = $(TOP_BANK_VIEWS)/cmb_bank.lef $(TOP_BANK_VIEWS)/cmb_bank_fast.lib $(TOP_BANK_LIB)

# partition view held to the input budgets, for synthesis and layout
top-budget-views:
	@$(STAGE) --name top-budget-views --stamp $(TOP_STAMPS)/budget-views \
	  --inputs $(TOP_BANK_VIEWS)/cmb_bank_slow.lib $(TOP_BANK_VIEWS)/cmb_bank_slow.mean \
	    flow/top/budget_views.py $(TOP_BANK_CONFIG) $(TOP_BANK_LIMITS) \
	  --outputs $(TOP_BANK_LIB) -- \
	  $(PYTHON) flow/top/budget_views.py --views $(TOP_BANK_VIEWS) --config $(TOP_BANK_CONFIG) --out $(TOP_BUDGET_VIEWS)

# Synthesis takes the budget views once the partition has timing views, and
# runs with the partition as a black box before that, as in CI.
top-synth:
	@$(STAGE) --name top-synth --stamp $(TOP_STAMPS)/synth \
	  --inputs $(TOP_RTL) $(TOP_SDC) tools/top_synth.tcl $(if $(wildcard $(TOP_BANK_VIEWS)/cmb_bank_slow.lib),$(TOP_BANK_LIB)) \
	  --outputs $(TOP_BUILD)/synth/cmb_top.v -- \
	  sh -c 'set -e; mkdir -p $(TOP_BUILD)/synth; \
	    $(GATESYN) tools/top_synth.tcl $(TOP_BUILD)/synth > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1); \
	    grep -E "FLOW-040|cmb_bank" $(TOP_BUILD)/synth/synth.log | head -5'

# The flow takes the netlist and constraints as its own synthesis results.
# Each make call of the flow would redo synthesis unless those two files are
# named as old, so they are listed with -o.
# Repair settings that laypnr takes in every stage of the top
TOP_AREA_PER_PERIOD ?= 20
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    LAYER_PARASITICS_FILE=$(abspath $(TOP_SETTINGS)) TOP_AREA_PER_PERIOD=$(TOP_AREA_PER_PERIOD) \
    DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_ORFS) LEVEL_BUILD=$(abspath $(TOP_BUILD)) \
    PARTITION_VIEWS=$(TOP_BANK_VIEWS) PARTITION_TIMING=$(TOP_BUDGET_VIEWS) PARTITION_GDS=$(TOP_BANK_GDS) \
    OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_LAYOUT_DONT_USE)" \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# floorplan: generator, then the flow's floorplan steps
top-floorplan: top-synth
	@$(STAGE) --name top-floorplan --stamp $(TOP_STAMPS)/floorplan \
	  --inputs $(TOP_STAMPS)/synth $(TOP_PARTITION_INPUTS) $(TOP_FLOW_INPUTS) \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  sh -c 'set -e; \
	    $(PYTHON) flow/top/floorplan.py --lef $(TOP_BANK_VIEWS)/cmb_bank.lef --netlist $(TOP_BUILD)/synth/cmb_top.v \
	      $(TOP_FLOORPLAN_ARGS) --out $(TOP_BUILD)/floorplan; \
	    mkdir -p $(TOP_RESULTS); \
	    cp $(TOP_BUILD)/synth/cmb_top.v $(TOP_RESULTS)/1_2_yosys.v; \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	    $(TOP_FLOW) do-1_synth do-floorplan'

# placement with the partitions fixed
top-place: top-floorplan
	@$(STAGE) --name top-place --stamp $(TOP_STAMPS)/place \
	  --inputs $(TOP_STAMPS)/floorplan --outputs $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_FLOW) do-place

# clock tree with setup and hold repair
top-cts: top-place
	@$(STAGE) --name top-cts --stamp $(TOP_STAMPS)/cts \
	  --inputs $(TOP_STAMPS)/place --outputs $(TOP_RESULTS)/4_cts.odb -- \
	  $(TOP_FLOW) do-cts

# global route with repair
top-grt: top-cts
	@$(STAGE) --name top-grt --stamp $(TOP_STAMPS)/grt \
	  --inputs $(TOP_STAMPS)/cts --outputs $(TOP_RESULTS)/5_1_grt.odb -- \
	  $(TOP_FLOW) do-grt

# detailed route and fill cells
top-detail-route: top-grt
	@$(STAGE) --name top-detail-route --stamp $(TOP_STAMPS)/route \
	  --inputs $(TOP_STAMPS)/grt --outputs $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: repair, incremental routing and fill
top-eco: top-detail-route
	@$(STAGE) --name top-eco --stamp $(TOP_STAMPS)/eco \
	  --inputs $(TOP_STAMPS)/route flow/top/config.mk flow/common/eco.tcl flow/common/route_faults.tcl $(TOP_ECO_REPAIR) $(TOP_ECO_INPUTS) \
	  --outputs $(TOP_RESULTS)/5_eco.odb $(TOP_BUILD)/eco/changes.txt -- \
	  sh -c 'set -e; mkdir -p $(TOP_BUILD)/eco; rm -f $(TOP_RESULTS)/5_eco.odb $(TOP_BUILD)/eco/changes.txt; \
	    env ECO_RECORD=$(abspath $(TOP_BUILD))/eco/changes.txt ECO_REPAIR_TCL=$(abspath $(TOP_ECO_REPAIR)) \
	    $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco'

# finished layout from the ECO's database
top-finish: top-eco
	@$(STAGE) --name top-finish --stamp $(TOP_STAMPS)/finish \
	  --inputs $(TOP_STAMPS)/eco $(TOP_BANK_GDS) \
	  --outputs $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v -- \
	  sh -c 'set -e; \
	    cp $(TOP_RESULTS)/5_eco.odb $(TOP_RESULTS)/6_1_fill.odb; \
	    $(TOP_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	    cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def; \
	    cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds; \
	    cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v'

# every stage in order, from synthesis to the finished layout
top-layout: bank-views
	$(MAKE) --no-print-directory top-budget-views
	$(MAKE) --no-print-directory top-finish

# the top's own timing and abstract views, one corner a session
TOP_VIEWS = $(TOP_BUILD)/views
top_corner_libs = $(foreach vt,$(TOP_VT),$(filter-out %_250407.lib.gz,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
top-views:
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/views.sdc
	for corner in slow:SS fast:FF typical:TT; do \
	  env VIEW_CORNER=$${corner%%:*} VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	    VIEW_SDC=$(TOP_VIEWS)/views.sdc VIEW_OUT=$(TOP_VIEWS) VIEW_LEFS="$(TOP_PICTURE_LEFS)" \
	    VIEW_LIBS="$$(make -s --no-print-directory top-corner-libs TOP_CORNER=$${corner##*:}) $(TOP_BANK_VIEWS)/cmb_bank_$${corner%%:*}.lib" \
	    $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit tools/top_views.tcl || exit 1; \
	done

top-corner-libs:
	@echo $(call top_corner_libs,$(TOP_CORNER))

# timing of a saved stage at both corners
TOP_STAGE ?= 5_route
TOP_STAGE_WIRES ?= extracted
TOP_FAST_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,$(TOP_VT),$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
top-timing:
	env SLOW_LIBS="$(TOP_LIBS) $(TOP_BANK_VIEWS)/cmb_bank_slow.lib" FAST_LIBS="$(TOP_FAST_LIBS) $(TOP_BANK_VIEWS)/cmb_bank_fast.lib" \
	  TIMING_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb TIMING_SDC=$(TOP_RESULTS)/$(TOP_STAGE).sdc \
	  TIMING_OUT=$(TOP_BUILD)/timing/$(TOP_STAGE) TIMING_WIRES=$(TOP_STAGE_WIRES) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/top/stage_timing.tcl

# placed DEF for the pictures and the congestion run
top-def:
	env VIEW_DB=$(TOP_RESULTS)/3_place.odb VIEW_OUT=$(TOP_BUILD)/placed \
	  $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit tools/write_views.tcl

# timing at placement and global route
top-route:
	env ROUTE_DB=$(TOP_RESULTS)/3_place.odb ROUTE_SDC=$(TOP_RESULTS)/3_place.sdc \
	  ROUTE_LIBS="$(TOP_ROUTE_LIBS)" ROUTE_OUT=$(TOP_BUILD)/route PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/top/global_route.tcl 2>&1 | tee $(TOP_BUILD)/route.log

# picture of the placed top
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(TOP_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
    $(TOP_BANK_VIEWS)/cmb_bank.lef

top-picture: top-def
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  PICTURE_OUT=$(TOP_BUILD)/placed.png $(OPENROAD) -no_init -exit flow/common/picture.tcl

# picture of the routed top for the run records
top-final-picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  PICTURE_OUT=$(TOP_BUILD)/final.png $(OPENROAD) -no_init -exit flow/top/picture.tcl

# spine cut and congestion map of the global route
top-report:
	$(PYTHON) flow/top/route_report.py --guide $(TOP_BUILD)/route/route.guide \
	  --congestion $(TOP_BUILD)/route/congestion.rpt --floorplan $(TOP_BUILD)/floorplan/floorplan.json \
	  --def $(TOP_BUILD)/route/global_route.def --out $(TOP_BUILD)/route/spine_cut
