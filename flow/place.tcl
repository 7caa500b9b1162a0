# ============================================================================
# place.tcl
# Repair, legal placement and slow-corner timing
# ============================================================================

source flow/setup.tcl
load_checkpoint global

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

repair_timing -setup -setup_margin $setup_margin
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Density caps serve global placement alone. Taps stand under them, which
# the placement check would count as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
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
