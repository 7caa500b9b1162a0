# ============================================================================
# cb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/cb_top.limits.toml"
design  = "designs/cb_top.json"

[files]
synth = "build/cb_top/synth.v"
def   = "build/cb_top/final.def"
gds   = "build/cb_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cb_top.sdc"]

# ============================================================================
# Macros and hardened partitions
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "cb_bank"
lef  = "build/cb_bank/cb_bank.lef"
gds  = "build/cb_bank/final.gds"
lib  = { slow = "build/cb_bank/cb_bank_slow.lib", typical = "build/cb_bank/cb_bank_typical.lib", fast = "build/cb_bank/cb_bank_fast.lib" }

[[macro]]
name = "cb_comp"
lef  = "build/cb_comp/cb_comp.lef"
gds  = "build/cb_comp/final.gds"
lib  = { slow = "build/cb_comp/cb_comp_slow.lib", typical = "build/cb_comp/cb_comp_typical.lib", fast = "build/cb_comp/cb_comp_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after the floorplan; the RTL ties scan_out low"

# ============================================================================
# Scan port budgets
# ============================================================================
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.189]
output_ns = [0.0, 0.189]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ============================================================================
# Shift-mode port budgets
# ============================================================================
# In scan shift the functional ports keep their func-mode delays, which the
# 10 ns period covers many times over.
[[timing.port]]
name      = ["ex_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ============================================================================
# Mutants
# ============================================================================
# The register-file wrappers only wire the macros' pins. A mutant on a clock
# connection puts a gate into the macro's clock, and the simulation then
# reads the macro a delta after the registers that drive its address.
[[mutants.keep]]
module = "cb_rf128x64"
reason = "wiring to the macro's pins; a gate in its clock races the registers in simulation"

[[mutants.keep]]
module = "cb_rf64x64"
reason = "wiring to the macro's pins; a gate in its clock races the registers in simulation"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_arburst", "axi_arcache", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]",
          "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arlock", "axi_arprot", "axi_arsize",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
          "axi_awburst", "axi_awcache", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]",
          "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awlock", "axi_awprot", "axi_awsize"]
reason = "the slice issues only INCR bursts of 32-byte beats, one or two beats long, at 32-byte aligned addresses, with fixed cache, protection and lock attributes; the AXI4 port keeps the full signal set for the L2 slice"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register accesses are whole 32-bit words, so the byte offset within a word is not decoded"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_export.release_n", "u_reset_sync_export.stage",
          "u_reset_sync_memory.release_n", "u_reset_sync_memory.stage",
          "u_reset_sync_register.release_n", "u_reset_sync_register.stage"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer in each port group"

# In shift mode scan_mode is 1, and each synchronizer's scan bypass takes
# rst_n straight to its units' resets.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_export.release_n", "u_reset_sync_export.stage",
          "u_reset_sync_memory.release_n", "u_reset_sync_memory.stage",
          "u_reset_sync_register.release_n", "u_reset_sync_register.stage"]
modes  = ["shift"]
reason = "the synchronizers keep rst_n at their asynchronous pins in scan mode, and the tester holds rst_n steady through shift and capture"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["rst_arbiter_unit_n", "rst_bank_n", "rst_comp_n", "rst_export_unit_n", "rst_register_unit_n"]
modes  = ["func", "shift"]
reason = "the fall of rst_n reaches the registered unit resets through the synchronizers' asynchronous clear, or through their scan bypass while scan_mode is 1; a unit reset may take it an edge late, which the reset sequence allows since rst_n stays low for at least three edges, and rst_n is released only through the synchronizers in function mode and held steady by the tester through shift and capture"
