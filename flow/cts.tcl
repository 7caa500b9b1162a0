# ============================================================================
# cts.tcl
# Partition clock tree and timing repair
# ============================================================================

source flow/setup.tcl
source flow/clock_tree.tcl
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

read_constraints_after_tree

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Registers behind a gate are aimed at the mean of the ungated ones.
set root_net [[$block findBTerm $clock_port] getNet]
set gates [clock_gates_below $root_net]
if {[llength $gates]} {
  set reference [mean_arrival [clock_leaves $root_net 0]]
  foreach gate $gates {
    balance_gate $gate $reference
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside its clock pins, so that
# its wire loads no register's leaf net. The buffer is fed from the net
# that drives the nearest leaf buffer, and then from one level higher each
# time, until the macro is clocked at least macro_clock_lead ahead of the
# registers' mean (useful skew: the macros' reads start early and their
# 50 ps hold needs fewer delay cells).
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean arrival at the registers, sampled
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  set inst [$iterm getInst]
  if {[$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
    lappend register_pins $pin
  }
}
set stride [expr {max(1, [llength $register_pins] / 200)}]
set total 0.0
set count 0
for {set index 0} {$index < [llength $register_pins]} {incr index $stride} {
  set time [arrival [get_full_name [lindex $register_pins $index]]]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
set macro_goal [expr {$register_mean - $macro_clock_lead}]
puts [format "Registers clocked at %.1f ps on average; macros are aimed at %.1f ps" \
  $register_mean $macro_goal]

# Leaf nets and their drivers. A macro's feed is taken from the ungated
# tree, since a net behind a clock gate stops with its enable.
set leaves {}
foreach leaf [clock_leaves [[$block findBTerm $clock_port] getNet] 0] {
  set net [$leaf getNet]
  if {![[[$leaf getInst] getMaster] isBlock] && ![dict exists $leaves [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net [$iterm getInst] {*}[$iterm getAvgXY]]
      }
    }
  }
}

set macros {}
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}

dict for {name pins} $macros {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set macro [[lindex $pins 0] getInst]
  set box [$macro getBBox]
  # The buffer stands just outside the macro's pin edge, in the channel.
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - round(($macro_halo_x + 1.0) * $dbu)}]
  } else {
    set buffer_x [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  }
  set best_driver ""
  set best_distance inf
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net driver found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_driver $driver
      set best_distance $distance
    }
  }

  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] \
    macro_clock_$base]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_${base}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  set feed_net [input_net $best_driver]
  set levels 1
  while 1 {
    [$buffer findITerm A] connect $feed_net
    estimate_parasitics -placement
    set macro_arrival [arrival [pin_name [lindex $pins 0]]]
    if {$macro_arrival eq ""} {
      error "no clock arrival at macro $name"
    }
    if {$macro_arrival <= $macro_goal} {
      break
    }
    set driver [$feed_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set upper [input_net [$driver getInst]]
    # The port's own net carries the input's driving cell, and stays with
    # the root buffer alone.
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} {
      break
    }
    [$buffer findITerm A] disconnect
    set feed_net $upper
    incr levels
  }
  puts [format "Macro clock %s: fed from %s, %d levels above its nearest leaf, at %.1f ps" \
    $name [$feed_net getName] $levels $macro_arrival]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
repair_after_tree
