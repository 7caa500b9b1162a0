# ============================================================================
# cb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/cb_bank.limits.toml"
design  = "designs/cb_bank.json"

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

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after the floorplan; the RTL ties scan_out low"
