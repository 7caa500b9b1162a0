# ============================================================================
# hooks.tcl
# Router-specific procedures for the layout scripts
# ============================================================================

# Partition abstract that keeps the layout's own shapes within band um of
# the edge, unbloated
proc write_edge_abstract {band path} {
  write_abstract_lef -edge_detail $band -bloat_factor 0 $path
}

# Registers and ports that start the paths into a pin
proc fanin_startpoints {pin} {
  get_fanin -to $pin -startpoints_only -flat
}

# Registers and ports that end the paths from a pin
proc fanout_endpoints {pin} {
  get_fanout -from $pin -endpoints_only -flat
}
