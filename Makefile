# ============================================================================
# Makefile
# Implementation flow of the slice through placement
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
# Views for the level above
# ----------------------------------------------------------------------------
$(BUILD)/$(1)/abstract.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call content_sum,$$< flow/abstract.tcl $(STAGE_COMMON))

$(BUILD)/$(1)/$(1)_slow.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,CORNER=slow,_slow)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,CORNER=typical,_typical)

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/abstract.sum
	$$(call run_stage,$(1),abstract,CORNER=fast,_fast)

endef

ABSTRACTS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef \
  $(BUILD)/$(block)/$(block)_slow.lib)

$(eval $(call level_rules,cb_bank,))
$(eval $(call level_rules,cb_comp,))
$(eval $(call level_rules,cb_top,$(ABSTRACTS)))

# ============================================================================
# Targets by level and stage
# ============================================================================
STAGES := synth floorplan power scan global place abstract
STAGE_RESULT = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth.v,$(if $(filter abstract,$(2)),$(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib),$(BUILD)/$(1)/$(2).odb))

.PHONY: $(foreach stage,$(STAGES),bank-$(stage) comp-$(stage) top-$(stage))
$(foreach stage,$(STAGES),$(eval bank-$(stage): $(call STAGE_RESULT,cb_bank,$(stage))))
$(foreach stage,$(STAGES),$(eval comp-$(stage): $(call STAGE_RESULT,cb_comp,$(stage))))
$(foreach stage,$(filter-out abstract,$(STAGES)),$(eval top-$(stage): $(call STAGE_RESULT,cb_top,$(stage))))

.PHONY: place synth abstracts
synth:     bank-synth comp-synth top-synth
abstracts: bank-abstract comp-abstract
place:     bank-place comp-place top-place

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci-flow ci-equivalence ci-early ci-floorplan

# The bank through global placement, which fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
ci-flow: $(BUILD)/cb_bank/global.odb
	$(call run_stage,cb_bank,ci_checks,STAGE=global,_global)
	@if grep -E '$(SDC_UNMATCHED)' $(BUILD)/cb_bank/*.log; then \
	  echo "cb_bank: a constraint matches nothing"; exit 1; fi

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
