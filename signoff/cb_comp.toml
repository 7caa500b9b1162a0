# ============================================================================
# cb_comp.toml
# Sign-off configuration of the comp partition
# ============================================================================

include = "signoff/cb_comp.limits.toml"
design  = "designs/cb_comp.json"

[files]
synth = "build/cb_comp/synth.v"
def   = "build/cb_comp/final.def"
gds   = "build/cb_comp/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cb_comp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cb_comp.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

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
