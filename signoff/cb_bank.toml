# ============================================================================
# cb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/cb_bank.limits.toml"
design  = "designs/cb_bank.json"

# The timing audit of 82,000 cells ran past the 60-minute time-out.
patience = 4

[files]
synth = "build/cb_bank/synth.v"
def   = "build/cb_bank/final.def"
gds   = "build/cb_bank/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cb_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cb_bank.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The bench holds the whole slice, whose compression partition has the
# CMask macro.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after the floorplan; the RTL ties scan_out low"

# ============================================================================
# Port budgets
# ============================================================================
# Each side of a partition crossing keeps 40% of the period between its port
# flop and its pin; the remaining 60% (566 ps) lies outside this partition.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
against   = "mean"

# ============================================================================
# Mutants
# ============================================================================
# The register-file wrappers only wire the macros' pins. A mutant on a clock
# connection puts a gate into the macro's clock, and the simulation then
# reads the macro a delta after the registers that drive its address.
[[mutants.keep]]
module = "cb_rf128x64"
reason = "wiring to the macro's pins; a gate in its clock races the registers in simulation"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["mem_rd_error", "mem_wr_error", "scan_mode"]
reason = "the memory port is common to every requester; the top records error responses, and the bank's resets need no scan bypass"
