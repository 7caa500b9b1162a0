# ============================================================================
# handoff_sdc.tcl
# Resolved constraints of a routed level in one mode
# ============================================================================

source flow/setup.tcl
set mode $::env(SIGNOFF_MODE)

# The reference pin of every port budget is resolved here, with extracted
# wires, and written by name, so that the file reads without the helper
# that chose it.
read_db $results/final.odb
source $platform_dir/setRC.tcl
read_spef $results/final.spef
set clock_tree_built 1
read_sdc constraints/$level.sdc

write_sdc -digits 3 $::env(HANDOFF)/${level}_$mode.sdc
