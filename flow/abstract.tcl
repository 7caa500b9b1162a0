# ============================================================================
# abstract.tcl
# Partition views for the top, one corner a session
# ============================================================================

source flow/setup.tcl

# The views are timed without the port driver, which a timing model would
# count into every arc from the clock port. A partition with its tree built
# gives early views, so that the top can start before the partition is
# routed.
set abstract_view 1
set view_stage $::env(VIEW_STAGE)
load_checkpoint $view_stage
if {$view_stage eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

# The top pads its own registers to this mean register latency.
set channel [open $results/clock_latency_$corner.txt w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
