# ============================================================================
# checks.mk
# The project's own checks and their bad inputs
# ============================================================================

# The checks read the flow's outputs as they stand in the build folder and
# run no stage of the flow. A missing output fails the check. A level's
# layout is its final DEF once routing has written it, else its placed DEF.
CHECKS_DIR  := $(BUILD)/checks
CHECK_LEFS  := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef)
LAYOUT_READ  = $(PNR_RUN)
LAYOUT_DEF   = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/place.def)

# A check run on a bad input, which passes only when the check fails
define expect_failure
	@if $(1); then echo "$(2): the check passed a bad input"; exit 1; \
	else echo "$(2): the check failed, as it must"; fi
endef

.PHONY: checks checks-bad
checks:     check-reset check-scan check-figures check-clock-tree check-constraints
checks-bad: check-reset-bad check-scan-bad check-figures-bad check-clock-tree-bad \
            check-constraints-bad

# ============================================================================
# Reset from X
# ============================================================================
# The RTL always, and the synthesized netlists of all three levels when
# they are present
RESET_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
RESET_CHECK     = THREADS=$(SIM_THREADS) python3 scripts/check_reset_x.py --simulator "$(SIM_RUN)"

.PHONY: check-reset check-reset-rtl check-reset-synth check-reset-bad
check-reset: check-reset-rtl check-reset-synth

check-reset-rtl:
	$(RESET_CHECK) --work $(CHECKS_DIR)/reset_rtl

check-reset-synth:
	$(if $(filter $(words $(RESET_NETLISTS)),$(words $(wildcard $(RESET_NETLISTS)))), \
	  $(RESET_CHECK) --work $(CHECKS_DIR)/reset_synth $(addprefix --netlist ,$(RESET_NETLISTS)), \
	  echo "reset check: no synthesized netlists")

# The AXI output slots' valid flops lose their reset in a copy of the RTL.
RESET_CASE := tests/cases/reset_x_lost_reset
check-reset-bad:
	@rm -rf $(CHECKS_DIR)/reset_bad && mkdir -p $(CHECKS_DIR)/reset_bad
	cp -r rtl $(CHECKS_DIR)/reset_bad/rtl
	python3 $(RESET_CASE)/drop_reset.py $(CHECKS_DIR)/reset_bad/rtl
	$(call expect_failure,$(RESET_CHECK) --work $(CHECKS_DIR)/reset_bad \
	  --rtl $(CHECKS_DIR)/reset_bad/rtl,reset_x_lost_reset)

# ============================================================================
# Scan shift
# ============================================================================
# Netlists of the placed levels, chains stitched
define netlist_rule
$(CHECKS_DIR)/netlists/$(1).v: $(call LAYOUT_DEF,$(1))
	@mkdir -p $$(@D)
	@echo "$(1) netlist from $$<"
	@BLOCK_LEFS="$(CHECK_LEFS)" DEF=$$< NETLIST=$$@ $$(LAYOUT_READ) scripts/write_netlist.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

SCAN_CHECK = THREADS=$(SIM_THREADS) python3 scripts/check_scan.py --simulator "$(SIM_RUN)"
BANK_NET  := $(CHECKS_DIR)/netlists/cb_bank.v
COMP_NET  := $(CHECKS_DIR)/netlists/cb_comp.v
TOP_NET   := $(CHECKS_DIR)/netlists/cb_top.v

.PHONY: check-scan check-scan-bank check-scan-comp check-scan-top check-scan-bad
check-scan: check-scan-bank check-scan-comp check-scan-top

check-scan-bank: $(BANK_NET)
	$(SCAN_CHECK) --work $(CHECKS_DIR)/scan_cb_bank --level cb_bank --netlist $(BANK_NET) \
	  --chains cb_bank=$(BUILD)/cb_bank/scan_chains.rpt

check-scan-comp: $(COMP_NET)
	$(SCAN_CHECK) --work $(CHECKS_DIR)/scan_cb_comp --level cb_comp --netlist $(COMP_NET) \
	  --chains cb_comp=$(BUILD)/cb_comp/scan_chains.rpt

# Top scan bits in order: the top's own four chains, then four for each of
# u_comp and u_bank0 to u_bank3, through the partitions' placed netlists
check-scan-top: $(TOP_NET) $(BANK_NET) $(COMP_NET)
	$(SCAN_CHECK) --work $(CHECKS_DIR)/scan_cb_top --level cb_top \
	  --netlist $(TOP_NET) --netlist $(BANK_NET) --netlist $(COMP_NET) \
	  --chains top=$(BUILD)/cb_top/scan_chains.rpt \
	  --chains u_comp=$(BUILD)/cb_comp/scan_chains.rpt \
	  $(foreach bank,0 1 2 3,--chains u_bank$(bank)=$(BUILD)/cb_bank/scan_chains.rpt)

# One flop of the bank is shifted past, so its chain is one short; and
# scan_en changes while clk runs at the functional period, inside the
# window that the flow's multicycle on scan_en assumes away.
SCAN_CASE := tests/cases/scan_skipped_flop
check-scan-bad: $(BANK_NET)
	python3 $(SCAN_CASE)/skip_flop.py $(BANK_NET) $(CHECKS_DIR)/netlists/cb_bank_skipped.v
	$(call expect_failure,$(SCAN_CHECK) --work $(CHECKS_DIR)/scan_bad --level cb_bank \
	  --netlist $(CHECKS_DIR)/netlists/cb_bank_skipped.v \
	  --chains cb_bank=$(BUILD)/cb_bank/scan_chains.rpt,scan_skipped_flop)
	@if $(SCAN_CHECK) --work $(CHECKS_DIR)/scan_en_bad --level cb_bank \
	  --netlist $(BANK_NET) --capture-half-period 0.4715 \
	  --chains cb_bank=$(BUILD)/cb_bank/scan_chains.rpt > $(CHECKS_DIR)/scan_en_bad.out 2>&1; then \
	  echo "scan_en_at_functional_clock: the check passed a bad input"; exit 1; \
	elif grep -q "SCAN_EN FAULT" $(CHECKS_DIR)/scan_en_bad.out; then \
	  echo "scan_en_at_functional_clock: the check failed on the scan_en assertion, as it must"; \
	else echo "scan_en_at_functional_clock: the check failed for another cause"; \
	  tail -20 $(CHECKS_DIR)/scan_en_bad.out; exit 1; fi

# ============================================================================
# Layout figures
# ============================================================================
SLVT_LIMIT        := 25
HOLD_AREA_LIMIT   := 10
UTILIZATION_LIMIT := 53
# Points either way (specification, section 3.2)
UTILIZATION_TOLERANCE := 0.5
CHANNEL_LIMIT     := 12
HOLD_PREFIX       := hold

# $(1) script, $(2) DEF, $(3) limit
FIGURE = BLOCK_LEFS="$(CHECK_LEFS)" DEF=$(2) LIMIT=$(3) TOLERANCE=$(UTILIZATION_TOLERANCE) HOLD_PREFIX=$(HOLD_PREFIX) \
  $(LAYOUT_READ) scripts/$(1).tcl 2>&1 | grep -v -e '^\[INFO' -e '^read ' -e '^generated-by'

.PHONY: check-figures check-slvt check-hold-area check-utilization check-channels
check-figures: check-slvt check-hold-area check-utilization check-channels

check-slvt:
	@$(foreach level,$(LEVELS),$(call FIGURE,figure_slvt,$(call LAYOUT_DEF,$(level)),$(SLVT_LIMIT)) &&) true

check-hold-area:
	@$(foreach level,$(LEVELS),$(call FIGURE,figure_hold_area,$(call LAYOUT_DEF,$(level)),$(HOLD_AREA_LIMIT)) &&) true

# The target holds at the start of placement. The layout's figure is
# printed beside it without a limit.
check-utilization:
	@$(foreach block,$(PARTITIONS),$(call FIGURE,figure_utilization,$(BUILD)/$(block)/floorplan.def,$(UTILIZATION_LIMIT)) && \
	  $(call FIGURE,figure_utilization,$(call LAYOUT_DEF,$(block)),) &&) true

check-channels:
	@$(call FIGURE,figure_channels,$(call LAYOUT_DEF,cb_top),$(CHANNEL_LIMIT))

# ----------------------------------------------------------------------------
# Bad inputs of the figures
# ----------------------------------------------------------------------------
.PHONY: check-figures-bad check-slvt-bad check-hold-area-bad check-utilization-bad check-channels-bad
check-figures-bad: check-slvt-bad check-hold-area-bad check-utilization-bad check-channels-bad

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/figures_bad
	python3 tests/cases/slvt_share_high/to_slvt.py $(BUILD)/cb_bank/place.def \
	  $(CHECKS_DIR)/figures_bad/slvt.def
	$(call expect_failure,$(call FIGURE,figure_slvt,$(CHECKS_DIR)/figures_bad/slvt.def,$(SLVT_LIMIT)),slvt_share_high)

check-hold-area-bad:
	@mkdir -p $(CHECKS_DIR)/figures_bad
	python3 tests/cases/hold_area_high/add_hold_buffers.py $(BUILD)/cb_bank/place.def \
	  $(CHECKS_DIR)/figures_bad/hold.def
	$(call expect_failure,$(call FIGURE,figure_hold_area,$(CHECKS_DIR)/figures_bad/hold.def,$(HOLD_AREA_LIMIT)),hold_area_high)

# Both the figure and the floorplan check fail a floorplan with a sixth
# more cells and one with a sixth more rows than the outline was sized for.
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)/figures_bad
	python3 tests/cases/utilization_high/add_cells.py $(BUILD)/cb_bank/floorplan.def \
	  $(CHECKS_DIR)/figures_bad/crowded.def
	python3 tests/cases/utilization_low/add_rows.py $(BUILD)/cb_bank/floorplan.def \
	  $(CHECKS_DIR)/figures_bad/roomy.def
	$(call expect_failure,$(call FIGURE,figure_utilization,$(CHECKS_DIR)/figures_bad/crowded.def,$(UTILIZATION_LIMIT)),utilization_high)
	$(call expect_failure,$(call FIGURE,figure_utilization,$(CHECKS_DIR)/figures_bad/roomy.def,$(UTILIZATION_LIMIT)),utilization_low)
	@for case in crowded:utilization_high roomy:utilization_low; do \
	  if python3 scripts/check_floorplan.py --config flow/cb_bank.cfg.tcl \
	    --start-def $(CHECKS_DIR)/figures_bad/$${case%%:*}.def --def $(BUILD)/cb_bank/place.def \
	    > $(CHECKS_DIR)/figures_bad/$${case%%:*}.out 2>&1; then \
	    echo "$${case#*:}: the floorplan check passed a bad input"; exit 1; \
	  elif grep -q '^FLOORPLAN FAIL utilization' $(CHECKS_DIR)/figures_bad/$${case%%:*}.out; then \
	    echo "$${case#*:}: the floorplan check failed on utilization, as it must"; \
	  else echo "$${case#*:}: the floorplan check failed for another cause"; \
	    cat $(CHECKS_DIR)/figures_bad/$${case%%:*}.out; exit 1; fi; \
	done

# u_bank0 moves 3 um west, away from u_comp.
check-channels-bad:
	@mkdir -p $(CHECKS_DIR)/figures_bad
	python3 tests/cases/channel_wide/move_partition.py $(BUILD)/cb_top/place.def \
	  $(CHECKS_DIR)/figures_bad/moved.def u_bank0 -3.0
	$(call expect_failure,$(call FIGURE,figure_channels,$(CHECKS_DIR)/figures_bad/moved.def,$(CHANNEL_LIMIT)),channel_wide)

# ============================================================================
# Clock tree across the hierarchy
# ============================================================================
# Figures of the flat timing runs, in the functional mode at both corners
CLOCK_CHECK = python3 scripts/check_clock_tree.py

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree: flat-timing
	$(CLOCK_CHECK) --figures slow=$(BUILD)/flat/clock_func_slow.txt \
	  --figures fast=$(BUILD)/flat/clock_func_fast.txt

# The H-tree's west leg is made 20 times as resistive in a copy of the top's
# parasitics, which makes the taps on it late.
TAP_CASE := tests/cases/tap_spread_wide
check-clock-tree-bad: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/clock_bad
	python3 $(TAP_CASE)/slow_tap.py $(BUILD)/cb_top/final.spef \
	  $(CHECKS_DIR)/clock_bad/cb_top.spef htree_west_leg 20
	SIGNOFF_MODE=func CORNER=slow RESULTS=$(CHECKS_DIR)/clock_bad BUILD=$(BUILD) \
	  TOP_SPEF=$(CHECKS_DIR)/clock_bad/cb_top.spef $(PNR_RUN) flow/flat_timing.tcl \
	  > $(CHECKS_DIR)/clock_bad/flat.log 2>&1 || { tail -20 $(CHECKS_DIR)/clock_bad/flat.log; exit 1; }
	$(call expect_failure,$(CLOCK_CHECK) --figures slow=$(CHECKS_DIR)/clock_bad/clock_func_slow.txt,tap_spread_wide)

# ============================================================================
# Constraints of the routed bank
# ============================================================================
# The sign-off command's timing audit did not finish on the bank within its
# time-out, so this check stands in for its constraint checks: in both
# modes every endpoint is constrained and clocked, no loop is left, and no
# constraint matches nothing.
CONSTRAINT_CHECK = LEVEL=cb_bank RESULTS=$(BUILD)/cb_bank BUILD=$(BUILD) STAGE=final \
  $(PNR_RUN) flow/ci_checks.tcl
CONSTRAINT_CASE := tests/cases/constraints_open

.PHONY: check-constraints check-constraints-bad
check-constraints:
	@mkdir -p $(CHECKS_DIR)/constraints
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(CONSTRAINT_CHECK) > $(CHECKS_DIR)/constraints/$$mode.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/constraints/$$mode.log; exit 1; }; \
	  $(call NO_UNMATCHED,$(CHECKS_DIR)/constraints/$$mode.log,cb_bank $$mode); \
	  echo "cb_bank $$mode: every endpoint constrained and clocked"; \
	done

# The clock is deleted, which leaves every register unclocked.
check-constraints-bad:
	@mkdir -p $(CHECKS_DIR)/constraints_bad
	$(call expect_failure,CASE_SDC=$(CONSTRAINT_CASE)/no_clock.sdc SIGNOFF_MODE=func \
	  $(CONSTRAINT_CHECK) > $(CHECKS_DIR)/constraints_bad/func.log 2>&1,constraints_open)


# ============================================================================
# Clocking figures
# ============================================================================
# Figures of the flat routed slice in the functional mode at both corners:
# taps and partition clock pins, insertion by partition copy and cluster,
# macro lead, clock gates, crossing paths and hold cells at crossings. It
# prints and checks no limit, and fails where it finds no tap, no register
# or no crossing path.
CLOCK_NOTE_DIR := $(BUILD)/clock_note

.PHONY: clock-note
clock-note:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "clock note: $$file is missing"; exit 1; }; done
	@mkdir -p $(CLOCK_NOTE_DIR)
	@for corner in slow fast; do \
	  SIGNOFF_MODE=func CORNER=$$corner RESULTS=$(CLOCK_NOTE_DIR) BUILD=$(BUILD) \
	    $(PNR_RUN) scripts/figure_clocking.tcl > $(CLOCK_NOTE_DIR)/clocking_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_NOTE_DIR)/clocking_$$corner.log; exit 1; }; \
	  cat $(CLOCK_NOTE_DIR)/clocking_func_$$corner.txt; \
	done
