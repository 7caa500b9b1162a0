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
  # Within 1 um of the edge the view keeps the layout's own shapes, unbloated.
  # A view that closed each whole layer covered the pins too, and the top's
  # router counted a spacing fault at each of the 4,117 partition pins. The
  # writer also lists each pin's own metal as an obstruction, so a script
  # fits the obstructions to the pins.
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $results/$level.lef
  puts [exec python3 flow/trim_obstructions.py $results/$level.lef]
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
