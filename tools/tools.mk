# ============================================================================
# tools.mk
# Tool names, versions and command lines for the flow
# ============================================================================

THREADS ?= 8
# The simulator's threads in the own checks; unlike THREADS, not part of
# any stage's sum, so a check run with another count rebuilds no layout
SIM_THREADS ?= $(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR           := laypnr
PNR_VERSION   := $(shell laypnr -version 2>/dev/null | head -1)
PNR_HOOKS     := tools/hooks.tcl
PNR_RUN        = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV         := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The hook takes a bench top, a file list and include folders. With --gates
# in front, it runs a netlist with the cells' timing off.
SIM           := poppy
SIM_VERSION   := $(shell poppy --version 2>/dev/null | head -1)
SIM_RUN        = tools/simulate.sh

TOOL_VERSIONS  = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------
# A constraint whose object list matches nothing, as the router's timer and
# synthesis report it
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found\.|does nothing)|\[SDC-002\]

# ============================================================================
# Equivalence of a level's netlist with the RTL
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is held
# off, and scan_out, which the RTL ties low, is left out on both sides.
EQUIV_DIR  = $(abspath $(realpath $(BUILD)))/$(LEVEL)/equivalence
EQUIV_LIBS = $(shell echo 'source flow/platform.tcl; puts [concat $$slow_libs $$macro_libs]' \
  | FLOW_HOME=$(FLOW_HOME) tclsh)
EQUIV_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
comma     := ,
space     := $(subst ,, )

.PHONY: equivalence
equivalence:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -I rtl \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_netlist.py $(BUILD)/$(LEVEL)/$(STAGE).v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD)/$(LEVEL)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(LEVEL)'"; \
	   echo "verilog_design2_top: '$(LEVEL)'"; \
	   echo "liberty_files: [$(EQUIV_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
