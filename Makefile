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
	  flow/abstract.tcl flow/trim_obstructions.py $(STAGE_COMMON))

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
	@for mode in func shift; do for corner in slow fast; do \
	  SIGNOFF_MODE=$$mode CORNER=$$corner RESULTS=$(BUILD)/flat BUILD=$(BUILD) \
	    $(PNR_RUN) flow/flat_timing.tcl > $(BUILD)/flat/flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/flat/flat_$${mode}_$$corner.log; exit 1; }; \
	  grep -h '^FLAT' $(BUILD)/flat/flat_$${mode}_$$corner.log; \
	  grep -v '^tap ' $(BUILD)/flat/clock_$${mode}_$$corner.txt | sed "s/^/CLOCK $$mode $$corner /"; \
	done; done

# ============================================================================
# Sign-off
# ============================================================================
# Every level is built to GDS and its views, the sign-off command runs on
# the partitions and then the top, and the own checks follow. A failure
# does not stop the later levels; the target fails at the end.
.PHONY: signoff
signoff:
	$(MAKE) route gds views
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml > $(BUILD)/signoff_$$level.log 2>&1; \
	  echo "$$level: $$(grep -E '^SIGNOFF ' $(BUILD)/signoff_$$level.log | tail -n 1)"; \
	  grep -qE '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	done; \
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
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def)
	@mkdir -p runs
	$(foreach level,$(LEVELS),DEF=$(BUILD)/$(level)/place.def PNG=runs/$(level)_place.png \
	  LEFS="$(if $(filter cb_top,$(level)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef))" \
	  RESOLUTION=$(if $(filter cb_top,$(level)),0.5,0.4) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(level)/picture.log 2>&1 &&) true

# ============================================================================
# Own checks
# ============================================================================
include scripts/checks.mk
