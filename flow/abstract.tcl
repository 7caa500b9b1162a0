# ============================================================================
# abstract.tcl
# Partition views for the top, one corner a session
# ============================================================================

source flow/setup.tcl

# The views are timed without the port driver, which a timing model would
# count into every arc from the clock port.
set abstract_view 1
load_checkpoint place
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
