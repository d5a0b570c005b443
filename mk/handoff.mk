# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
TOP_RESULTS_DIR = $(abspath $(BUILD))/top/orfs/results/asap7/cmb_top/base

# Parasitics are sign-off's extraction at each corner, which its timing and
# the flat timing read. The flow's own extraction (6_final.spef) reads the
# top's worst setup path about 39 ps worse, so it is not handed over.
SIGNOFF_SUFFIX ?=
HANDOFF_BANK_CONFIG ?= signoff/cmb_bank.toml

# A speed grade names its own functional constraints; shift is shared.
HANDOFF_GRADE ?=
signoff_spef = $(BUILD)/signoff/$(1)$(SIGNOFF_SUFFIX)/parasitics/$(2).spef

# View name, the make target that builds it, whether its figures rest on the
# SRAMs' typical-only timing views, and the built file it is copied from.
bank_HANDOFF_VIEWS = \
  cmb_bank.gds:bank-gds:no:$(bank_BUILD)/final.gds \
  cmb_bank.lef:bank-views:no:$(bank_BUILD)/views/cmb_bank.lef \
  cmb_bank_slow.lib:bank-views:yes:$(bank_BUILD)/views/cmb_bank_slow.lib \
  cmb_bank_fast.lib:bank-views:yes:$(bank_BUILD)/views/cmb_bank_fast.lib \
  cmb_bank_typical.lib:bank-views:yes:$(bank_BUILD)/views/cmb_bank_typical.lib \
  cmb_bank.v:bank-final:no:$(bank_BUILD)/final.v \
  cmb_bank_slow.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_bank,SS) \
  cmb_bank_fast.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_bank,FF) \
  cmb_bank_typical.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_bank,TT) \
  cmb_bank_budgets.toml:none:no:$(HANDOFF_BANK_CONFIG) \
  cmb_bank_pins.tcl:bank-floorplan:no:$(bank_BUILD)/floorplan/pins.tcl \
  cmb_bank_floorplan.json:bank-floorplan:no:$(bank_BUILD)/floorplan/floorplan.json
top_HANDOFF_VIEWS = \
  cmb_top.gds:top-finish:no:$(TOP_BUILD)/final.gds \
  cmb_top.lef:top-views:no:$(TOP_BUILD)/views/cmb_top.lef \
  cmb_top_slow.lib:top-views:yes:$(TOP_BUILD)/views/cmb_top_slow.lib \
  cmb_top_fast.lib:top-views:yes:$(TOP_BUILD)/views/cmb_top_fast.lib \
  cmb_top_typical.lib:top-views:yes:$(TOP_BUILD)/views/cmb_top_typical.lib \
  cmb_top.v:top-finish:no:$(TOP_RESULTS_DIR)/6_final.v \
  cmb_top_slow.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_top,SS) \
  cmb_top_fast.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_top,FF) \
  cmb_top_typical.spef:signoff-parasitics:yes:$(call signoff_spef,cmb_top,TT) \
  cmb_top_pins.tcl:top-floorplan:no:$(TOP_BUILD)/floorplan/pins.tcl \
  cmb_top_floorplan.json:top-floorplan:no:$(TOP_BUILD)/floorplan/floorplan.json \
  cmb_top_bumps.toml:top-bumps:no:signoff/cmb_top.bumps.toml

# flat timing reports of both levels, from make check-flat-timing
FLAT_REPORTS = $(BUILD)/checks/flat
flat_HANDOFF_VIEWS = $(foreach mode,func shift,$(foreach run,slow_setup fast_hold slow_hold fast_setup, \
  $(mode)_$(run).log:check-flat-timing:yes:$(FLAT_REPORTS)/$(mode)/$(run).log \
  $(mode)_$(run)_budgets.tsv:check-flat-timing:yes:$(FLAT_REPORTS)/$(mode)/$(run)_budgets.tsv))

# Constraints are written from the routed layout rather than copied, since
# the project's own count the port budgets from the mean clock arrival
# through the sign-off setup, which an integrator does not have. Each corner
# has its own file, because the register nearest the mean differs by corner.
HANDOFF_CORNERS = slow fast
handoff_sdcs = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(1)_$(mode)_$(corner).sdc:handoff-$(2):no:constraints/$(1)$(if $(filter func,$(mode)),$(HANDOFF_GRADE))_$(mode).sdc))
bank_HANDOFF_SDCS = $(call handoff_sdcs,cmb_bank,bank)
top_HANDOFF_SDCS = $(call handoff_sdcs,cmb_top,top)
corner_code = $(patsubst slow,SS,$(patsubst fast,FF,$(1)))

# The layout flow sets these to change the constraints for its own repair.
# The hand-off takes the constraints as sign-off reads them.
LAYOUT_ONLY_VARIABLES = SCAN_ENABLE_FREE TOP_INPUT_MARGIN

# Write and time the constraints in sign-off's own timer, on the Liberty
# that it reads (signoff/checks/timer_libs.py). The layout tool's timer takes
# a reference pin's early arrival for setup, with a reconvergence credit that
# depends on which register is the reference, and so both picks another
# register and reads another slack than sign-off.
HANDOFF_TIMER = openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit

bank_handoff_libs = $(call corner_libs,$(call corner_code,$(1)),$(bank_VT)) $(bank_MACRO_LIBS)
top_handoff_libs = $(call top_corner_libs,$(call corner_code,$(1))) $(TOP_BANK_VIEWS)/cmb_bank_$(1).lib

.PHONY: handoff handoff-bank handoff-top handoff-flat handoff-manifest handoff-sdc-check handoff-views

# Copy each view with its date, and fail on any that has not been built.
# The folder starts empty, so that no view of an earlier hand-off stays.
define copy_views
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@missing=0; for entry in $(2); do \
	  view=$${entry%%:*}; source=$${entry##*:}; \
	  if [ -s "$$source" ]; then cp -p "$$source" $(HANDOFF)/$(1)/$$view; echo "handoff: $(1)/$$view"; \
	  else echo "handoff: MISSING $(1)/$$view ($$source)"; missing=1; fi; \
	done; exit $$missing
endef

# Write a level's constraints for each mode and corner: $(1) is the design,
# $(2) the level, $(3) its LEFs and $(4) its routed DEF.
define write_sdcs
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	@for entry in $($(2)_HANDOFF_SDCS); do \
	  view=$${entry%%:*}; source=$${entry##*:}; corner=$${view%.sdc}; corner=$${corner##*_}; \
	  case $$corner in \
	    slow) libraries="$(call $(2)_handoff_libs,slow)"; parasitics=$(call signoff_spef,$(1),SS);; \
	    fast) libraries="$(call $(2)_handoff_libs,fast)"; parasitics=$(call signoff_spef,$(1),FF);; \
	    *) echo "handoff: no Liberty for the $$corner corner"; exit 1;; \
	  esac; \
	  libraries=$$($(PYTHON) signoff/checks/timer_libs.py --out $(HANDOFF_LOGS)/liberty $$libraries 2>/dev/null) || \
	    { echo "handoff: FAIL the Liberty of $(1)/$$view could not be read"; exit 1; }; \
	  echo "handoff: $(1)/$$view from $$source at the $$corner corner"; \
	  env $(addprefix -u ,$(LAYOUT_ONLY_VARIABLES)) HANDOFF_LEFS="$(3)" HANDOFF_LIBS="$$libraries" HANDOFF_DEF=$(4) HANDOFF_SPEF=$$parasitics \
	    HANDOFF_SDC=$$source HANDOFF_OUT=$(HANDOFF)/$(1)/$$view \
	    $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$${view%.sdc}.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/$${view%.sdc}.log; echo "handoff: FAIL $(1)/$$view"; exit 1; }; \
	  grep "^handoff: wrote" $(HANDOFF_LOGS)/$${view%.sdc}.log; \
	done
endef

# Extract a level alone where no sign-off run has read its final layout.
# A whole run writes the same files, so after make signoff this does nothing.
$(call signoff_spef,cmb_bank,SS): $(bank_BUILD)/final.def
	signoff run signoff/cmb_bank.toml --only parasitics --out $(BUILD)/signoff/cmb_bank

$(call signoff_spef,cmb_top,SS): $(TOP_BUILD)/final.def
	signoff run signoff/cmb_top.toml --only parasitics --out $(BUILD)/signoff/cmb_top

handoff-bank: bank-gds bank-views $(call signoff_spef,cmb_bank,SS)
	$(call copy_views,cmb_bank,$(bank_HANDOFF_VIEWS))
	$(call write_sdcs,cmb_bank,bank,$(bank_LEFS),$(bank_BUILD)/final.def)

handoff-top: bank-views top-layout top-views $(call signoff_spef,cmb_top,SS)
	$(call copy_views,cmb_top,$(top_HANDOFF_VIEWS))
	$(call write_sdcs,cmb_top,top,$(TOP_PICTURE_LEFS),$(TOP_BUILD)/final.def)

# Run the flat timing where its reports are missing or older than either
# level's parasitics.
$(FLAT_REPORTS)/func/slow_setup.log: $(call signoff_spef,cmb_bank,SS) $(call signoff_spef,cmb_top,SS)
	$(MAKE) --no-print-directory check-flat-timing

handoff-flat: handoff-bank handoff-top $(FLAT_REPORTS)/func/slow_setup.log
	$(call copy_views,flat_timing,$(flat_HANDOFF_VIEWS))

# One row for each view: $(1) is the hand-off folder, $(2) the build
# folder and $(3) the views.
handoff_commit = $(shell git rev-parse HEAD)
handoff_changes = $(if $(shell git status --porcelain --untracked-files=no),yes,no)
define manifest_rows
	@for entry in $(3); do \
	  view=$${entry%%:*}; rest=$${entry#*:}; target=$${rest%%:*}; rest=$${rest#*:}; \
	  typical=$${rest%%:*}; source=$${rest#*:}; \
	  if [ ! -s $(HANDOFF)/$(1)/$$view ]; then echo "handoff: MISSING $(1)/$$view, not handed over"; exit 1; fi; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1) $(1)/$$view $$target $(handoff_commit) $(handoff_changes) \
	    $(abspath $(2)) $$source $$(date -u -r $(HANDOFF)/$(1)/$$view +%Y-%m-%dT%H:%MZ) $$typical >> $(HANDOFF)/MANIFEST.tsv; \
	done
endef

# list of every view with its origin
handoff-manifest:
	@printf 'level\tfile\ttarget\tcommit\tuncommitted_changes\tbuild_folder\tsource\tbuilt\trests_on_typical_sram_views\n' \
	  > $(HANDOFF)/MANIFEST.tsv
	$(call manifest_rows,cmb_bank,$(bank_BUILD),$(bank_HANDOFF_VIEWS) $(bank_HANDOFF_SDCS))
	$(call manifest_rows,cmb_top,$(TOP_BUILD),$(top_HANDOFF_VIEWS) $(top_HANDOFF_SDCS))
	$(call manifest_rows,flat_timing,$(FLAT_REPORTS),$(flat_HANDOFF_VIEWS))
	@echo "handoff: $(HANDOFF)/MANIFEST.tsv lists $$(($$(wc -l < $(HANDOFF)/MANIFEST.tsv) - 1)) views"

handoff: handoff-bank handoff-top handoff-flat
	@$(MAKE) --no-print-directory handoff-manifest

# Every view of both levels from what is already built, with no rebuild.
# Release 1.1 calls it with its own folders.
handoff-views:
	$(call copy_views,cmb_bank,$(bank_HANDOFF_VIEWS))
	$(call write_sdcs,cmb_bank,bank,$(bank_LEFS),$(bank_BUILD)/final.def)
	$(call copy_views,cmb_top,$(top_HANDOFF_VIEWS))
	$(call write_sdcs,cmb_top,top,$(TOP_PICTURE_LEFS),$(TOP_BUILD)/final.def)
	$(call copy_views,flat_timing,$(flat_HANDOFF_VIEWS))
	@$(MAKE) --no-print-directory handoff-manifest

# hand-off constraints timed against the project's own at both corners
HANDOFF_SDC_CHECK_OUT ?= $(CHECKS_BUILD)/handoff_sdc
handoff-sdc-check:
	$(PYTHON) signoff/checks/handoff_sdc.py --handoff $(HANDOFF) --timer "$(HANDOFF_TIMER)" --out $(HANDOFF_SDC_CHECK_OUT)
