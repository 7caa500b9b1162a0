# ============================================================================
# clock_tree.tcl
# Procedures of the clock-tree and repair stages
# ============================================================================

# ----------------------------------------------------------------------------
# Tap delay buffers
# ----------------------------------------------------------------------------
# One tap_delay_buffer for each name, chained in front of the tap's input
# and placed on it; each drives a clock net of its own name and _clk.
proc delay_tap {tap names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_delay_buffer]
  set input [$tap findITerm A]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  foreach name $names {
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    set net $delayed
  }
  $input disconnect
  $input connect $net
}

# ----------------------------------------------------------------------------
# Closing steps
# ----------------------------------------------------------------------------
# The port budgets count from the built tree, so the constraints are read
# again once it stands.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc constraints/$::level.sdc
  estimate_parasitics -placement
}

# Repair against the built tree at both corners, legalize and save. The
# cells that the tree scripts made themselves join the supplies here.
proc repair_after_tree {} {
  estimate_parasitics -placement
  report_clock_latency
  repair_design
  repair_both
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stage cts
  save_checkpoint cts
}

