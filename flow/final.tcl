# ============================================================================
# final.tcl
# Routed database, netlist and extracted parasitics
# ============================================================================

source flow/setup.tcl
# The checkpoint of the repair stage is read with the tree built, as the
# routed stages are.
set ::clock_tree_built 1
load_checkpoint eco

check_placement -verbose
global_connect

save_checkpoint final 1
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $results/final.v

# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
