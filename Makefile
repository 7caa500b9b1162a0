# ============================================================================
# Makefile
# Implementation flow of the slice from RTL to GDS
# ============================================================================

include tools/tools.mk
include model/murphi/model.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

BUILD      := build
PARTITIONS := cb_bank cb_comp
LEVELS     := $(PARTITIONS) cb_top
RTL_FILES  := rtl/cb_pkg.sv $(filter-out rtl/cb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL        := $(RTL_FILES) $(sort $(wildcard rtl/*.svh))

# ============================================================================
# Content sums
# ============================================================================
# A stage runs again when the content of its inputs changes, not their dates.
# Its sum file is rewritten only when the sum differs, so that make compares
# the stage's result with a file that changes with the inputs alone.
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) threads=$(THREADS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@echo "$(1) $(2)"
	@LEVEL=$(1) RESULTS=$(BUILD)/$(1) BUILD=$(BUILD) $(3) $(PNR_RUN) flow/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)$(4).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) level, $(2) abstracts that its floorplan reads
STAGE_COMMON = flow/setup.tcl flow/platform.tcl flow/$(1).cfg.tcl constraints/$(1).sdc

define level_rules

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call content_sum,$$(RTL) tools/synth.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "$(1) synth"
	@$(SYNTH_RUN) $(1) $(BUILD)/$(1) $(THREADS) > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, grid and scan flops
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $(2) FORCE
	$$(call content_sum,$(BUILD)/$(1)/synth.v $(2) flow/floorplan.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/power.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call content_sum,$$< flow/power.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/power.odb: $(BUILD)/$(1)/power.sum
	$$(call run_stage,$(1),power)

$(BUILD)/$(1)/scan.sum: $(BUILD)/$(1)/power.odb FORCE
	$$(call content_sum,$$< flow/scan.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sum
	$$(call run_stage,$(1),scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/global.sum: $(BUILD)/$(1)/scan.odb FORCE
	$$(call content_sum,$$< flow/global_place.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/global.odb: $(BUILD)/$(1)/global.sum
	$$(call run_stage,$(1),global_place)

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/global.odb FORCE
	$$(call content_sum,$$< flow/place.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(call run_stage,$(1),place)

# ----------------------------------------------------------------------------
# Clock tree and repair at both corners
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb $(4) FORCE
	$$(call content_sum,$$< $(4) flow/$(3).tcl flow/clock_tree.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call run_stage,$(1),$(3),CORNERS="slow fast")

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/groute.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call content_sum,$$< flow/groute.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.sum
	$$(call run_stage,$(1),groute,CORNERS="slow fast")

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/groute.odb FORCE
	$$(call content_sum,$$< flow/route.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.odb FORCE
	$$(call content_sum,$$< flow/eco.tcl flow/clock_tree.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call run_stage,$(1),eco,CORNERS="slow fast")

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/eco.odb FORCE
	$$(call content_sum,$$< flow/final.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	$$(call run_stage,$(1),final)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

# ----------------------------------------------------------------------------
# Final timing, one corner a session
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/report.sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call content_sum,$$< $(BUILD)/$(1)/final.spef flow/report.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/final_slow.log: $(BUILD)/$(1)/report.sum
	$$(call run_stage,$(1),report,CORNER=slow,_slow)
	@cp $(BUILD)/$(1)/report_slow.log $$@

$(BUILD)/$(1)/final_fast.log: $(BUILD)/$(1)/report.sum
	$$(call run_stage,$(1),report,CORNER=fast,_fast)
	@cp $(BUILD)/$(1)/report_fast.log $$@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/gds.sum: $(BUILD)/$(1)/final.odb $(5) FORCE
	$$(call content_sum,$(BUILD)/$(1)/final.def $(5) $(6) flow/stream_gds.py flow/platform.tcl)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	@echo "$(1) gds"
	@klayout -zz -r flow/stream_gds.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd out=$$@ -rd tech=$(KLAYOUT_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(PLATFORM_LEFS) $(6)" -rd gds="$(PLATFORM_GDS) $(5)" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/abstract.sum: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	$$(call content_sum,$$< $(if $(filter final,$(VIEW_STAGE)),$(BUILD)/$(1)/final.spef) \
	  flow/abstract.tcl flow/trim_obstructions.py $(PNR_HOOKS) $(STAGE_COMMON))

$(BUILD)/$(1)/$(1)_slow.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,VIEW_STAGE=$(VIEW_STAGE) CORNER=slow,_slow)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,VIEW_STAGE=$(VIEW_STAGE) CORNER=typical,_typical)

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,VIEW_STAGE=$(VIEW_STAGE) CORNER=fast,_fast)

endef

# The partitions' views come from their routed databases. VIEW_STAGE=cts
# gives early views once their trees are built, so that the top can start
# sooner.
VIEW_STAGE ?= final

ABSTRACTS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef \
  $(BUILD)/$(block)/$(block)_slow.lib)
FAST_VIEWS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block)_fast.lib)
BLOCK_LEFS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef)
BLOCK_GDS  := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)

PLATFORM_ENV   = echo 'source flow/platform.tcl; puts [$(1)]' | FLOW_HOME=$(FLOW_HOME) tclsh
PLATFORM_LEFS := $(shell $(call PLATFORM_ENV,concat $$tech_lef $$cell_lefs $$macro_lefs))
PLATFORM_GDS  := $(shell $(call PLATFORM_ENV,set cell_gds))
KLAYOUT_TECH  := $(shell $(call PLATFORM_ENV,set klayout_tech))
GDS_ALLOW_EMPTY := $(shell $(call PLATFORM_ENV,set gds_allow_empty))

# $(1) level, $(2) views that its floorplan reads, $(3) tree script,
# $(4) further inputs of the tree, $(5) GDS and $(6) LEF of its blocks
$(eval $(call level_rules,cb_bank,,cts,,,))
$(eval $(call level_rules,cb_comp,,cts,,,))
$(eval $(call level_rules,cb_top,$(ABSTRACTS),htree,$(FAST_VIEWS),$(BLOCK_GDS),$(BLOCK_LEFS)))

# ============================================================================
# Targets by level and stage
# ============================================================================
STAGES := synth floorplan power scan global place cts groute route eco final report gds abstract
STAGE_RESULT = $(strip \
  $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth.v, \
  $(if $(filter abstract,$(2)),$(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib), \
  $(if $(filter report,$(2)),$(BUILD)/$(1)/final_slow.log $(BUILD)/$(1)/final_fast.log, \
  $(if $(filter gds,$(2)),$(BUILD)/$(1)/final.gds, \
  $(BUILD)/$(1)/$(2).odb)))))

.PHONY: $(foreach stage,$(STAGES),bank-$(stage) comp-$(stage) top-$(stage))
$(foreach stage,$(STAGES),$(eval bank-$(stage): $(call STAGE_RESULT,cb_bank,$(stage))))
$(foreach stage,$(STAGES),$(eval comp-$(stage): $(call STAGE_RESULT,cb_comp,$(stage))))
$(foreach stage,$(filter-out abstract,$(STAGES)),$(eval top-$(stage): $(call STAGE_RESULT,cb_top,$(stage))))

.PHONY: place synth abstracts route gds views flat-timing
synth:     bank-synth comp-synth top-synth
abstracts: bank-abstract comp-abstract
views:     abstracts
place:     bank-place comp-place top-place
route:     bank-report comp-report top-report
gds:       bank-gds comp-gds top-gds

# ----------------------------------------------------------------------------
# Flat timing of the routed slice
# ----------------------------------------------------------------------------
FLAT_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/flat
	@for mode in func shift; do for corner in slow typical fast; do \
	  SIGNOFF_MODE=$$mode CORNER=$$corner RESULTS=$(BUILD)/flat BUILD=$(BUILD) \
	    $(PNR_RUN) flow/flat_timing.tcl > $(BUILD)/flat/flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/flat/flat_$${mode}_$$corner.log; exit 1; }; \
	  grep -h -e '^FLAT' -e '^RESET' $(BUILD)/flat/flat_$${mode}_$$corner.log; \
	  grep -v '^tap ' $(BUILD)/flat/clock_$${mode}_$$corner.txt | sed "s/^/CLOCK $$mode $$corner /"; \
	done; done

# ============================================================================
# Sign-off
# ============================================================================
# Every level is built to GDS and its views, the sign-off command runs on
# the two partitions side by side and then on the top, whose levels check
# reads the partitions' reports, and the own checks follow. A failure does
# not stop the later levels; the target fails at the end. SIGNOFF_ARGS
# passes options to every run: make signoff SIGNOFF_ARGS=--release
# for a release.
SIGNOFF_ARGS ?=
SIGNOFF_RUN   = signoff run signoff/$(1).toml $(SIGNOFF_ARGS) > $(BUILD)/signoff_$(1).log 2>&1
SIGNOFF_SAID  = echo "$(1): $$(grep -E '^SIGNOFF ' $(BUILD)/signoff_$(1).log | tail -n 1)"; \
  grep -qE '^SIGNOFF PASS' $(BUILD)/signoff_$(1).log || status=1

.PHONY: signoff
signoff:
	$(MAKE) route gds views
	@status=0; \
	$(foreach level,$(PARTITIONS),( $(call SIGNOFF_RUN,$(level)) ) &) wait; \
	$(foreach level,$(PARTITIONS),$(call SIGNOFF_SAID,$(level));) \
	$(call SIGNOFF_RUN,cb_top); \
	$(call SIGNOFF_SAID,cb_top); \
	$(MAKE) checks checks-bad || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci-flow ci-equivalence ci-early ci-floorplan

# Shell step that fails where the logs $(1) report a constraint that matches
# nothing, naming $(2)
NO_UNMATCHED = if grep -E '$(SDC_UNMATCHED)' $(1); then \
  echo "$(2): a constraint matches nothing"; exit 1; fi

# The bank through global placement, which fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, and on through its clock tree, which fails on the
# same constraint checks, an untimed clock gate or a slow clock pin
ci-flow: $(BUILD)/cb_bank/global.odb $(BUILD)/cb_bank/cts.odb
	$(call run_stage,cb_bank,ci_checks,STAGE=global,_global)
	$(call run_stage,cb_bank,ci_checks,STAGE=cts CORNER=typical,_cts)
	@$(call NO_UNMATCHED,$(BUILD)/cb_bank/*.log,cb_bank)

ci-equivalence: $(BUILD)/cb_bank/global.odb
	@$(MAKE) --no-print-directory equivalence LEVEL=cb_bank STAGE=global

# Early sign-off on the placed bank and on the synthesized comp and top
.PHONY: ci-early-bank ci-early-comp ci-early-top
ci-early: ci-early-bank ci-early-comp ci-early-top

ci-early-bank: $(BUILD)/cb_bank/global.odb
	signoff run signoff/cb_bank.toml --early $(BUILD)/cb_bank/global.def

ci-early-comp: $(BUILD)/cb_comp/synth.v
	signoff run signoff/cb_comp.toml --early $(BUILD)/cb_comp/synth.v

ci-early-top: $(BUILD)/cb_top/synth.v
	signoff run signoff/cb_top.toml --early $(BUILD)/cb_top/synth.v

# The floorplan check passes on the placed bank, and fails on the same bank
# with one macro turned away from its partner.
.PHONY: ci-floorplan-bad
FLOORPLAN_CASE  := tests/cases/floorplan_flipped_macro
FLOORPLAN_CHECK  = python3 scripts/check_floorplan.py --config flow/cb_bank.cfg.tcl \
  --start-def $(BUILD)/cb_bank/floorplan.def

ci-floorplan: $(BUILD)/cb_bank/global.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/cb_bank/global.def

ci-floorplan-bad: $(BUILD)/cb_bank/global.odb
	python3 $(FLOORPLAN_CASE)/flip_macro.py $(BUILD)/cb_bank/global.def \
	  $(BUILD)/cb_bank/flipped_macro.def
	@if $(FLOORPLAN_CHECK) --def $(BUILD)/cb_bank/flipped_macro.def; then \
	  echo "the floorplan check passed a flipped macro"; exit 1; \
	else echo "the floorplan check failed on the flipped macro, as it must"; fi

# Every placed level against its floorplan, outside CI
.PHONY: check-floorplans
check-floorplans: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py --config flow/$(level).cfg.tcl \
	  --start-def $(BUILD)/$(level)/floorplan.def --def $(BUILD)/$(level)/place.def \
	  $(foreach block,$(PARTITIONS),--lef $(BUILD)/$(block)/$(block).lef) &&) true

.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: clean-flow
clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# ============================================================================
# Layout pictures
# ============================================================================
# $(1) level, $(2) stage: place, route, or tree (the routed layout with its
# clock nets alone, the README's picture)
PICTURE = DEF=$(BUILD)/$(1)/$(if $(filter place,$(2)),place,final).def PNG=runs/$(1)_$(2).png \
  LEFS="$(if $(filter cb_top,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef))" \
  RESOLUTION=$(if $(filter tree,$(2)),0.6,$(if $(filter cb_top,$(1)),0.5,0.4)) \
  NETS=$(if $(filter tree,$(2)),clock,all) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def $(BUILD)/$(level)/final.def)
	@mkdir -p runs
	$(foreach level,$(LEVELS),$(call PICTURE,$(level),place) && $(call PICTURE,$(level),route) &&) true
	$(call PICTURE,cb_top,tree)

# ============================================================================
# Own checks
# ============================================================================
include scripts/checks.mk

# ============================================================================
# Hand-off views
# ============================================================================
# Every view for chip integration is written into one folder from the routed
# levels, with budget files beside the partition views, a manifest, and a
# report of each view read back by a tool that uses it. A mismatch found in
# the read-back fails the target once the manifest is written.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_COMMIT  := $(shell git describe --always --dirty --abbrev=12)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_READS   := func_slow func_typical func_fast shift_slow

# The run's name, and level=run for a level whose layout another run made
HANDOFF_RUN        ?= local
HANDOFF_LEVEL_RUNS ?=

PARTITION_VIEWS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))

# The commit and run that wrote each file, for the manifest
close_paren := )
define handoff_made
	@for file in $(1); do \
	  name=$${file#$(HANDOFF)/}; run=$(HANDOFF_RUN); \
	  case $$name in $(foreach pair,$(HANDOFF_LEVEL_RUNS),$(word 1,$(subst =, ,$(pair)))/*$(close_paren) \
	    run=$(word 2,$(subst =, ,$(pair)));;) esac; \
	  mkdir -p $(HANDOFF_WORK)/made/$$(dirname $$name); \
	  echo "$(HANDOFF_COMMIT) $$run" > $(HANDOFF_WORK)/made/$$name; \
	done
endef

# $(1) level, $(2) log, $(3) settings, $(4) script
define handoff_session
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@LEVEL=$(1) RESULTS=$(BUILD)/$(1) BUILD=$(BUILD) HANDOFF=$(HANDOFF)/$(1) \
	  WORK=$(HANDOFF_WORK)/$(1) $(3) $(PNR_RUN) $(4) > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Copies of the flow's results
# ----------------------------------------------------------------------------
# $(1) copy, $(2) original
define handoff_copy
$(HANDOFF_WORK)/copies/$(notdir $(1)).sum: $(2) FORCE
	$$(call content_sum,$(2))

$(1): $(HANDOFF_WORK)/copies/$(notdir $(1)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
	$$(call handoff_made,$$@)
endef

$(eval $(call handoff_copy,$(HANDOFF)/cb_top/cb_top.gds,$(BUILD)/cb_top/final.gds))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_copy,$(HANDOFF)/$(level)/$(level)_$(corner).spef,$(BUILD)/$(level)/final.spef))))
$(foreach block,$(PARTITIONS),$(eval \
  $(call handoff_copy,$(HANDOFF)/$(block)/$(block).lef,$(BUILD)/$(block)/$(block).lef)))
$(foreach block,$(PARTITIONS),$(eval \
  $(call handoff_copy,$(HANDOFF)/$(block)/$(block).v,$(BUILD)/$(block)/final.v)))
$(foreach block,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_copy,$(HANDOFF)/$(block)/$(block)_$(corner).lib,$(BUILD)/$(block)/$(block)_$(corner).lib))))

# ----------------------------------------------------------------------------
# Top views, one corner a session
# ----------------------------------------------------------------------------
# The slow session also writes the abstract and both netlists.
TOP_LAYOUT_VIEWS := $(addprefix $(HANDOFF)/cb_top/,cb_top.lef cb_top.v cb_top_physical.v)

$(HANDOFF_WORK)/cb_top/views.sum: $(BUILD)/cb_top/final.odb $(BUILD)/cb_top/final.spef \
  $(PARTITION_VIEWS) FORCE
	$(call content_sum,$(BUILD)/cb_top/final.odb $(BUILD)/cb_top/final.spef $(PARTITION_VIEWS) \
	  flow/handoff.tcl scripts/handoff.py $(call STAGE_COMMON,cb_top))

$(HANDOFF)/cb_top/cb_top_%.lib: $(HANDOFF_WORK)/cb_top/views.sum
	@echo "cb_top handoff $*"
	$(call handoff_session,cb_top,views_$*,CORNER=$*,flow/handoff.tcl)
	$(call handoff_made,$@ $(if $(filter slow,$*),$(TOP_LAYOUT_VIEWS)))

$(TOP_LAYOUT_VIEWS): $(HANDOFF)/cb_top/cb_top_slow.lib

# ----------------------------------------------------------------------------
# Resolved constraints of each level, one mode a session
# ----------------------------------------------------------------------------
# $(1) level, $(2) views that its sessions read
define handoff_constraints
$(HANDOFF_WORK)/$(1)/sdc.sum: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(2) FORCE
	$$(call content_sum,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(2) \
	  flow/handoff_sdc.tcl $(call STAGE_COMMON,$(1)))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/sdc.sum
	@echo "$(1) handoff $$*"
	$$(call handoff_session,$(1),sdc_$$*,SIGNOFF_MODE=$$*,flow/handoff_sdc.tcl)
	$$(call handoff_made,$$@)
endef

$(eval $(call handoff_constraints,cb_top,$(PARTITION_VIEWS)))
$(foreach block,$(PARTITIONS),$(eval $(call handoff_constraints,$(block),)))

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
TOP_TAPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/cb_top/taps_$(corner).txt)
$(TOP_TAPS): $(HANDOFF_WORK)/cb_top/taps_%.txt: $(HANDOFF)/cb_top/cb_top_%.lib

define handoff_budget
$(1)_BUDGET_INPUTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(TOP_TAPS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/clock_latency_$(corner).txt)

$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/clock_latency_$(corner).txt): \
  $(BUILD)/$(1)/clock_latency_%.txt: $(BUILD)/$(1)/$(1)_%.lib

$(HANDOFF_WORK)/$(1)/budget.sum: $$($(1)_BUDGET_INPUTS) FORCE
	$$(call content_sum,$$($(1)_BUDGET_INPUTS) signoff/$(1).toml scripts/handoff.py)

$(HANDOFF)/$(1)/$(1)_budget.txt: $(HANDOFF_WORK)/$(1)/budget.sum
	python3 scripts/handoff.py budget --level $(1) --config signoff/$(1).toml \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	  --latency $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/$(1)/clock_latency_$(corner).txt) \
	  --taps $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/cb_top/taps_$(corner).txt) \
	  --output $$@
	$$(call handoff_made,$$@)
endef
$(foreach block,$(PARTITIONS),$(eval $(call handoff_budget,$(block))))

# ----------------------------------------------------------------------------
# Views in the folder
# ----------------------------------------------------------------------------
HANDOFF_VIEWS := $(HANDOFF)/cb_top/cb_top.gds $(TOP_LAYOUT_VIEWS) \
  $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cb_top/cb_top_$(corner).lib) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
  $(foreach block,$(PARTITIONS),$(addprefix $(HANDOFF)/$(block)/$(block),.lef .v _budget.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))

# ============================================================================
# Read-back
# ============================================================================
# ----------------------------------------------------------------------------
# Pins of every abstract against the merged GDS
# ----------------------------------------------------------------------------
HANDOFF_LEFS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).lef)

$(HANDOFF_WORK)/readback/pins.sum: $(HANDOFF)/cb_top/cb_top.gds $(HANDOFF_LEFS) FORCE
	$(call content_sum,$(HANDOFF)/cb_top/cb_top.gds $(HANDOFF_LEFS) scripts/handoff_pins.py)

$(HANDOFF_WORK)/readback/pins.txt: $(HANDOFF_WORK)/readback/pins.sum
	@echo "handoff pins"
	@klayout -zz -r scripts/handoff_pins.py -rd tech=$(KLAYOUT_TECH) -rd gds=$(HANDOFF)/cb_top/cb_top.gds \
	  -rd lefs="$(HANDOFF_LEFS)" -rd report=$@ > $(HANDOFF_WORK)/readback/pins.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback/pins.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing through the views and flat, one mode and corner a session
# ----------------------------------------------------------------------------
# Flat timing takes each level's netlist and parasitics from the hand-off
# folder through links named as the flow names them.
$(HANDOFF_WORK)/readback/timing.sum: $(HANDOFF_VIEWS) FORCE
	$(call content_sum,$(filter-out %.gds %_physical.v %_budget.txt,$(HANDOFF_VIEWS)) \
	  flow/handoff_timing.tcl flow/flat_timing.tcl flow/platform.tcl flow/cb_top.cfg.tcl \
	  constraints/cb_top.sdc)

$(HANDOFF_WORK)/readback/slack_views_%.txt: $(HANDOFF_WORK)/readback/timing.sum
	@echo "handoff views $*"
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) KIND=views \
	  HANDOFF=$(HANDOFF) RESULTS=$(@D) $(PNR_RUN) flow/handoff_timing.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(HANDOFF_WORK)/readback/slack_flat_%.txt: $(HANDOFF_WORK)/readback/timing.sum
	@echo "handoff flat $*"
	@corner=$(word 2,$(subst _, ,$*)); \
	for level in $(LEVELS); do \
	  mkdir -p $(@D)/flat_$$corner/$$level; \
	  ln -sfn $(abspath $(HANDOFF))/$$level/$$level.v $(@D)/flat_$$corner/$$level/final.v; \
	  ln -sfn $(abspath $(HANDOFF))/$$level/$${level}_$$corner.spef $(@D)/flat_$$corner/$$level/final.spef; \
	done; \
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$$corner KIND=flat BUILD=$(@D)/flat_$$corner \
	  HANDOFF=$(HANDOFF) RESULTS=$(@D) $(PNR_RUN) flow/handoff_timing.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -20 $(@D)/flat_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Report and manifest
# ----------------------------------------------------------------------------
HANDOFF_SLACK := $(foreach read,$(HANDOFF_READS),$(HANDOFF_WORK)/readback/slack_views_$(read).txt \
  $(HANDOFF_WORK)/readback/slack_flat_$(read).txt)

$(HANDOFF_WORK)/readback/report.sum: $(HANDOFF_WORK)/readback/pins.txt $(HANDOFF_SLACK) FORCE
	$(call content_sum,$(HANDOFF_WORK)/readback/pins.txt $(HANDOFF_SLACK) \
	  $(HANDOFF_WORK)/readback/*.log scripts/handoff.py)

$(HANDOFF)/readback.txt: $(HANDOFF_WORK)/readback/report.sum
	python3 scripts/handoff.py readback --pins $(HANDOFF_WORK)/readback/pins.txt \
	  --timing $(HANDOFF_WORK)/readback --runs $(HANDOFF_READS) --output $@
	$(call handoff_made,$@)

$(HANDOFF_WORK)/manifest.sum: $(HANDOFF_VIEWS) $(HANDOFF)/readback.txt FORCE
	$(call content_sum,$(HANDOFF_VIEWS) $(HANDOFF)/readback.txt scripts/handoff.py)

$(HANDOFF)/manifest.txt: $(HANDOFF_WORK)/manifest.sum
	python3 scripts/handoff.py manifest --folder $(HANDOFF) --made $(HANDOFF_WORK)/made --output $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
	@grep -h -e '^MISMATCH' -e '^READBACK' $(HANDOFF)/readback.txt
	@grep -q '^READBACK PASS' $(HANDOFF)/readback.txt

# ----------------------------------------------------------------------------
# Read-back of bad views
# ----------------------------------------------------------------------------
# One pin of the bank's abstract moves 1 um along its edge, and the
# compression partition's slow timing view asks 50 ps less setup time than
# its layout. Each alone must fail the read-back.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: handoff-bad
handoff-bad: $(HANDOFF)/manifest.txt
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/pins $(HANDOFF_BAD)/timing
	python3 tests/cases/handoff_pin_moved/move_pin.py $(HANDOFF)/cb_bank/cb_bank.lef \
	  $(HANDOFF_BAD)/pins/cb_bank.lef op_valid 1.0
	@klayout -zz -r scripts/handoff_pins.py -rd tech=$(KLAYOUT_TECH) -rd gds=$(HANDOFF)/cb_top/cb_top.gds \
	  -rd lefs="$(HANDOFF_BAD)/pins/cb_bank.lef" -rd report=$(HANDOFF_BAD)/pins/pins.txt \
	  > $(HANDOFF_BAD)/pins/pins.log 2>&1 || { tail -20 $(HANDOFF_BAD)/pins/pins.log; exit 1; }
	python3 scripts/handoff.py readback --pins $(HANDOFF_BAD)/pins/pins.txt \
	  --timing $(HANDOFF_WORK)/readback --runs func_slow --output $(HANDOFF_BAD)/pins/readback.txt
	$(call expect_failure,grep -q '^READBACK PASS' $(HANDOFF_BAD)/pins/readback.txt,handoff_pin_moved)
	cp -rs $(abspath $(HANDOFF)) $(HANDOFF_BAD)/views
	rm $(HANDOFF_BAD)/views/cb_comp/cb_comp_slow.lib
	python3 tests/cases/handoff_view_optimistic/early_setup.py $(HANDOFF)/cb_comp/cb_comp_slow.lib \
	  $(HANDOFF_BAD)/views/cb_comp/cb_comp_slow.lib 50
	@SIGNOFF_MODE=func CORNER=slow KIND=views HANDOFF=$(HANDOFF_BAD)/views RESULTS=$(HANDOFF_BAD)/timing \
	  $(PNR_RUN) flow/handoff_timing.tcl > $(HANDOFF_BAD)/timing/views_func_slow.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/timing/views_func_slow.log; exit 1; }
	cp $(HANDOFF_WORK)/readback/slack_flat_func_slow.txt $(HANDOFF_WORK)/readback/flat_func_slow.log \
	  $(HANDOFF_BAD)/timing/
	python3 scripts/handoff.py readback --pins $(HANDOFF_WORK)/readback/pins.txt \
	  --timing $(HANDOFF_BAD)/timing --runs func_slow --output $(HANDOFF_BAD)/timing/readback.txt
	$(call expect_failure,grep -q '^READBACK PASS' $(HANDOFF_BAD)/timing/readback.txt,handoff_view_optimistic)
