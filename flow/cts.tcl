# ============================================================================
# cts.tcl
# Partition clock tree and timing repair
# ============================================================================

source flow/setup.tcl
load_checkpoint place

set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well apart
# from the flops. Their clock pins are left out here and hung on the
# register tree afterwards.
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net  [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

# Each macro clock pin joins the leaf net whose driver is nearest to it.
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net {*}[$iterm getAvgXY]]
      }
    }
  }
}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_clock_latency

repair_design
repair_both
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_checkpoint cts
