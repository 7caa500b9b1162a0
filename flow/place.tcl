# ============================================================================
# place.tcl
# Electrical repair, legal placement and slow-corner timing
# ============================================================================

source flow/setup.tcl
load_checkpoint global

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_design_area >> $report
report_wns
report_tns

save_checkpoint place 1
