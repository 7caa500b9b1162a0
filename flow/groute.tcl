# ============================================================================
# groute.tcl
# Global route and repair on routed estimates
# ============================================================================

source flow/setup.tcl
load_checkpoint cts

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

# Detailed routing starts only from a route without overflow, so global
# routing stops the flow where it cannot clear it.
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A level may set groute_repair to 0 and repair only on its routed
# database.
if {![info exists groute_repair] || $groute_repair} {
  global_route -start_incremental
  repair_design
  repair_both
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt
}

estimate_parasitics -global_routing
report_stage groute
save_checkpoint groute
