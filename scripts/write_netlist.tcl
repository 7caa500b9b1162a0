# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed DEF
# ============================================================================

source scripts/read_layout.tcl

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
