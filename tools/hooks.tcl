# ============================================================================
# hooks.tcl
# Router-specific procedures for the layout scripts
# ============================================================================

# Partition abstract that keeps the layout's own shapes within band um of
# the edge, unbloated
proc write_edge_abstract {band path} {
  write_abstract_lef -edge_detail $band -bloat_factor 0 $path
}
