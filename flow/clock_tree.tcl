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

# ----------------------------------------------------------------------------
# Clock network below a net
# ----------------------------------------------------------------------------
# The tree passes buffers and inverters at Y and clock gates at GCLK. A pin
# on the net that leads into neither is a register's or a macro's clock pin.
proc clock_output {inst} {
  foreach name {Y GCLK} {
    set output [$inst findITerm $name]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return $output
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# Register clock pins below a net, through the gates too unless with_gates
# is 0
proc clock_leaves {net {with_gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && !$with_gates} {
      continue
    }
    set output [clock_output $inst]
    if {$output ne "NULL"} {
      lappend found {*}[clock_leaves [$output getNet] $with_gates]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Clock gates below a net, each ahead of the gates behind it
proc clock_gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    if {[is_clock_gate $inst]} {
      lappend found $inst
    }
    lappend found {*}[clock_gates_below [$output getNet]]
  }
  return $found
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Mean arrival over about arrival_samples of the pins, empty where none is
# clocked
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  set stride [expr {max(1, [llength $iterms] / $::arrival_samples)}]
  for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
    set iterm [lindex $iterms $index]
    set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  expr {$total / $count}
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The tree builder balances the branch behind a gate only coarsely against
# the registers beside the gate, so each gate's registers are brought
# within gate_tolerance of the reference here. A late branch moves its gate's
# clock pin one tree level up at a time, as long as that brings it nearer
# and never above top_net (a tap's own net). An early one then gets up to
# gate_steps buffers behind the gate, one at a time.
proc gated_arrival {gate} {
  mean_arrival [clock_leaves [[$gate findITerm GCLK] getNet]]
}

proc balance_gate {gate reference {top_net ""}} {
  global gate_tolerance gate_steps gate_buffer
  set name  [$gate getName]
  set clock [$gate findITerm CLK]
  set time  [gated_arrival $gate]
  if {$time eq ""} {
    error "no clock arrives behind the gate $name"
  }
  set before $time
  set raised 0
  while {$time - $reference > $gate_tolerance} {
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {[$net getName] eq $top_net || $driver eq "NULL"} {
      break
    }
    set upper [input_net [$driver getInst]]
    # The port's own net stays with the root buffer alone.
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} {
      break
    }
    $clock disconnect
    $clock connect $upper
    estimate_parasitics -placement
    set later [gated_arrival $gate]
    if {abs($later - $reference) >= abs($time - $reference)} {
      $clock disconnect
      $clock connect $net
      estimate_parasitics -placement
      break
    }
    set time $later
    incr raised
  }

  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set delays 0
  while {$reference - $time > $gate_tolerance && $delays < $gate_steps} {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $gate_buffer -buffer_name gate_delay_$base
    estimate_parasitics -placement
    set time [gated_arrival $gate]
    incr delays
  }
  puts [format "Gate %s: registers at %.1f ps, %.1f ps after %d levels up and %d buffers (aim %.1f ps)" \
    $name $before $time $raised $delays $reference]
}
