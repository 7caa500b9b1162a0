# ============================================================================
# htree.tcl
# Scripted H-tree of the top and timing repair
# ============================================================================
# The tree is found by query on the placed top: the source port of clk and
# its pin, the die, each partition instance with its clk pin, the
# placement blockages and the top's clock sinks. Cells and distances come
# from flow/cb_top.cfg.tcl. The root buffer stands root_drop under the pin
# and drives the trunk south to the centre buffer, on a bar halfway between
# the two rows of partition clock pins. The bar ends at a buffer half the
# pin's x to the west and to the east, and each drives a leg. A leg feeds a
# tap buffer tap_clearance outside each clock pin on its side, and the
# taps of the top's register clusters at the leg ends, in the export and
# AXI strips, and beside the bar ends. A leg end within tap_clearance of a
# blockage (the monitor's keep-out) moves west until it clears it, and the
# west leg moves east by the same length, so both legs keep one length.
#
# Every cluster net and every net behind a clock gate gets a local tree,
# and a gate's registers are brought to the ungated ones of its tap. The
# taps are balanced by delay buffers in front of each early tap, and each
# tap's load is then padded to the latest registers, the partitions' own
# latency included. The repair stage on the routed top measures the taps
# again on extracted wires and gives each early tap a timed chain of delay
# buffers. A clock pin moved along the
# north edge needs no change while it stays near the centre, but the legs
# stand at half its x either side, so a pin well off the centre needs
# leg_reach taken from the die width. A new outline, slot or keep-out is
# found by the same queries.

source flow/setup.tcl
source flow/clock_tree.tcl
load_checkpoint place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc to_microns {value} {
  expr {double($value) / $::dbu}
}

proc clock_buffer {name master x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# ============================================================================
# Geometry from the placed top
# ============================================================================
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
set root_net [$clock_bterm getNet]
lassign [$clock_bterm getFirstPinLocation] found pin_x pin_y
set pin_x [to_microns $pin_x]
set pin_y [to_microns $pin_y]
set die   [$block getDieArea]
set die_y [to_microns [$die yMax]]

# Partitions and the sides on which their clock pins lie
set partitions {}
set row_top    0.0
set row_bottom $die_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set x [to_microns $x]
  set y [to_microns $y]
  set low  [to_microns [$box yMin]]
  set high [to_microns [$box yMax]]
  set side [expr {abs($y - $low) < abs($y - $high) ? "south" : "north"}]
  dict set partitions [$inst getName] [list $inst $x $y $side]
  set row_top    [expr {max($row_top, $high)}]
  set row_bottom [expr {min($row_bottom, $low)}]
}

# The bar runs along the middle channel, between the clock pins of the two
# rows.
set pin_rows {}
dict for {name partition} $partitions {
  lappend pin_rows [lindex $partition 2]
}
set bar_y [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]

# The legs stand at the centres of the west and east halves, and end in the
# export and AXI strips.
set leg_reach [expr {$pin_x / 2}]
set west_x [expr {$pin_x - $leg_reach}]
set east_x [expr {$pin_x + $leg_reach}]
set north_y [expr {($row_top + $die_y) / 2}]
set south_y [expr {$row_bottom / 2}]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# A leg end that falls into a placement blockage, with its halo, moves west
# out of it, and the matching leg end on the other half moves by the same
# length in mirror image, so that both keep one wire length.
set leg_ends [list NW $west_x $north_y NE $east_x $north_y SW $west_x $south_y SE $east_x $south_y]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x1 [to_microns [$box xMin]]
  set x2 [to_microns [$box xMax]]
  set y1 [to_microns [$box yMin]]
  set y2 [to_microns [$box yMax]]
  foreach {name x y} $leg_ends {
    if {$x > $x1 - $tap_clearance && $x < $x2 + $tap_clearance &&
        $y > $y1 - $tap_clearance && $y < $y2 + $tap_clearance} {
      set shift [expr {$x - ($x1 - $tap_clearance)}]
      puts [format "Leg end %s moves %.1f um west of the keep-out" $name $shift]
      set east_x [expr {$east_x - $shift}]
      set west_x [expr {$west_x + $shift}]
    }
  }
}
puts [format "H-tree: pin %.1f %.1f, bar at y %.1f from x %.1f to %.1f, legs to y %.1f and %.1f" \
  $pin_x $pin_y $bar_y $west_x $east_x $north_y $south_y]

# ============================================================================
# Trunk, bar and legs
# ============================================================================
set root   [clock_buffer htree_root   $htree_buffer $pin_x [expr {$pin_y - $root_drop}]]
set centre [clock_buffer htree_centre $htree_buffer $pin_x $bar_y]
set west   [clock_buffer htree_west   $htree_buffer $west_x $bar_y]
set east   [clock_buffer htree_east   $htree_buffer $east_x $bar_y]

set trunk_net [clock_net htree_trunk]
set bar_net   [clock_net htree_bar]
set west_net  [clock_net htree_west_leg]
set east_net  [clock_net htree_east_leg]

# Every sink leaves the port's net, which then feeds the root alone.
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
feed  $root $root_net
drive $root $trunk_net
feed  $centre $trunk_net
drive $centre $bar_net
feed  $west $bar_net
feed  $east $bar_net
drive $west $west_net
drive $east $east_net

# ============================================================================
# Taps
# ============================================================================
# A partition's tap stands in the channel just outside its clock pin. Those
# at the centre of the bar hang on the nearer bar end, like the others.
set taps {}
dict for {name partition} $partitions {
  lassign $partition inst x y side
  set tap_y [expr {$side eq "south" ? $y - $tap_clearance : $y + $tap_clearance}]
  set leg [expr {$x <= $pin_x ? $west_net : $east_net}]
  set tap [clock_buffer htree_tap_$name $tap_buffer $x $tap_y]
  set net [clock_net htree_tap_${name}_clk]
  feed $tap $leg
  drive $tap $net
  [$inst findITerm clk] connect $net
  dict set taps $name [list $tap $net partition]
}

# Register clusters take the leg ends and the bar ends.
set cluster_sites [list \
  NW $west_x $north_y NE $east_x $north_y SW $west_x $south_y SE $east_x $south_y \
  W  $west_x [expr {$bar_y + $tap_clearance}] E $east_x [expr {$bar_y - $tap_clearance}]]
foreach {name x y} $cluster_sites {
  set leg [expr {$x <= $pin_x ? $west_net : $east_net}]
  set tap [clock_buffer htree_tap_$name $tap_buffer $x $y]
  set net [clock_net htree_tap_${name}_clk]
  feed $tap $leg
  drive $tap $net
  dict set taps $name [list $tap $net cluster $x $y]
}

# Each top register joins the nearest cluster tap.
set counts {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [to_microns $x]
  set y [to_microns $y]
  set best ""
  set best_distance inf
  foreach {name site_x site_y} $cluster_sites {
    set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm connect [lindex [dict get $taps $best] 1]
  dict incr counts $best
}
dict for {name count} $counts {
  puts [format "Cluster %s: %d registers" $name $count]
}

# ============================================================================
# Scan chains by cluster
# ============================================================================
# The chains were stitched by location before the clusters existed, and a
# gated register follows its gate's tap wherever it stands. A shift path
# between two clusters parts from its partner at the bar, and the derates
# on the two branches below cost it about 30 ps of hold at the fast corner:
# in run R6, 3,969 of the top's 9,491 hold cells stood on scan inputs. A
# path between two gates' branches of one cluster still parts below the
# tap, and in run R7 such paths took 2,266 hold cells after routing. Each
# chain keeps its flops and its ends, and is reordered cluster by cluster
# and, within a cluster, branch by branch, in its old order within each.
proc flop_branch {inst} {
  set net    [[$inst findITerm CLK] getNet]
  set branch [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  list [regsub {^htree_tap_(.*)_clk$} [$net getName] {\1}] $branch
}

# Scan flop, port or other driver behind a net, through the buffers that
# repair put in
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return [list other $inst]
    }
    set net [$input getNet]
  }
}

set heads {}
set next  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "other"} {
    error "the scan input of [$inst getName] comes from [[lindex $source 1] getName]"
  } elseif {[lindex $source 0] eq "port"} {
    lappend heads [list $inst [lindex $source 1]]
  } else {
    dict set next [[lindex $source 1] getName] $inst
  }
}

set links_before 0
set links_after  0
foreach head $heads {
  lassign $head first port_net
  set chain [list $first]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  set groups {}
  set previous ""
  foreach inst $chain {
    lassign [flop_branch $inst] cluster branch
    if {$previous ne "" && $cluster ne $previous} {
      incr links_before
    }
    set previous $cluster
    dict update groups $cluster branches {
      dict lappend branches $branch $inst
    }
  }
  set order {}
  dict for {cluster branches} $groups {
    dict for {branch insts} $branches {
      lappend order {*}$insts
    }
  }
  incr links_after [expr {[dict size $groups] - 1}]

  # The output buffer of scan_out moves to the new last flop.
  set output NULL
  set driver NULL
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {![string match scan_out* [$port getName]] || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq [lindex $chain end]} {
        set output $port
      } elseif {[$inst findITerm A] ne "NULL"
          && [scan_source [[$inst findITerm A] getNet]] eq [list flop [lindex $chain end]]} {
        set output $port
        set driver [$inst findITerm A]
      }
    }
  }
  if {$output eq "NULL"} {
    error "no scan_out follows [[lindex $chain end] getName]"
  }

  set net $port_net
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  if {$driver eq "NULL"} {
    $output disconnect
    $output connect $net
  } else {
    $driver disconnect
    $driver connect $net
  }
}

# Buffers of the old links that now drive nothing go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [string match htree_* [$inst getName]]
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts [format "Scan chains: %d links between clusters before, %d after, %d buffers removed" \
  $links_before $links_after $removed]

# The H-tree's cells are legalized once and then stay where they are.
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Local trees
# ============================================================================
set cluster_nets {}
dict for {name tap} $taps {
  if {[lindex $tap 2] eq "cluster" && [dict exists $counts $name]} {
    lappend cluster_nets [[lindex $tap 1] getName]
  }
}

# A net behind a clock gate gets a tree only when it is listed. These trees
# are built first, so that the cluster trees count the delay behind each
# gate when they balance its clock pin against the registers.
set gated_nets {}
foreach net_name $cluster_nets {
  foreach gate [clock_gates_below [$block findNet $net_name]] {
    set net [[$gate findITerm GCLK] getNet]
    lappend gated_nets [$net getName]
    puts [format "Gate %s: net %s, %d registers" [$gate getName] [$net getName] \
      [llength [clock_leaves $net 0]]]
  }
}
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lreverse $gated_nets] -root_buf $tap_buffer \
    -buf_list $clock_buffers -sink_clustering_size $clock_cluster -max_skew $clock_max_skew
}
clock_tree_synthesis -clk_nets $cluster_nets -root_buf $tap_buffer \
  -buf_list $clock_buffers -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

read_constraints_after_tree

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Registers behind a gate are aimed at the ungated registers of their tap.
foreach net_name $cluster_nets {
  set net [$block findNet $net_name]
  set gates [clock_gates_below $net]
  if {![llength $gates]} {
    continue
  }
  set reference [mean_arrival [clock_leaves $net 0]]
  if {$reference eq ""} {
    puts "Tap net $net_name: no ungated registers, gates left to the padding"
    continue
  }
  foreach gate $gates {
    balance_gate $gate $reference $net_name
  }
}
if {[llength $gated_nets]} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# The taps differ in their leg's load and in the branch from the leg end,
# the compression partition's most, since its clock pin lies at the centre
# of the bar. An early tap gets a delay buffer in front of it, one at a
# time, until every tap's output arrives within tap_tolerance of the
# latest.
proc tap_arrival {name} {
  arrival htree_tap_$name/Y
}

for {set round 0} {$round < $tap_rounds} {incr round} {
  set latest 0.0
  dict for {name tap} $taps {
    set latest [expr {max($latest, [tap_arrival $name])}]
  }
  set moved 0
  dict for {name tap} $taps {
    set time [tap_arrival $name]
    if {$latest - $time <= $tap_tolerance} {
      continue
    }
    delay_tap [lindex $tap 0] htree_delay_${name}_$round
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {name tap} $taps {
  puts [format "Tap %-8s output at %6.1f ps" $name [tap_arrival $name]]
}

# ----------------------------------------------------------------------------
# Padding to the partitions' latency
# ----------------------------------------------------------------------------
# Each partition reports the mean latency of its registers behind its clock
# pin at each corner. Every tap's registers, a partition's or a cluster's,
# are brought to the latest of them at the slow corner by buffers between
# the tap and its load, one at a time until they agree.
#
# Registers are compared midway between their early and late arrival, as
# the port budgets and the flat check count them. The partitions' latency
# is such a midway figure, while a late arrival at a cluster register
# carries the late derate on the whole path. Padding late cluster arrivals
# to it left the clusters about 30 ps ahead of the partitions' registers,
# which moved the port budgets' reference between the top's own timing
# and the flat slice.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc register_arrival {tap {corner slow}} {
  global block internal
  lassign $tap inst net kind
  set total 0.0
  set count 0
  set pins  [clock_leaves [$block findNet [$net getName]]]
  set stride [expr {max(1, [llength $pins] / $::arrival_samples)}]
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    set iterm [lindex $pins $index]
    set time [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    if {$time eq ""} {
      continue
    }
    if {$kind eq "partition"} {
      set time [expr {$time + [dict get $internal $corner [[[$iterm getInst] getMaster] getName]]}]
    }
    set total [expr {$total + $time}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

set internal {}
foreach partition $synth_blackboxes {
  foreach view_corner $corners {
    set file $::env(BUILD)/$partition/clock_latency_$view_corner.txt
    if {[file exists $file]} {
      set channel [open $file]
      dict set internal $view_corner $partition [string trim [read $channel]]
      close $channel
    }
  }
}

if {[dict exists $internal slow] && [dict size [dict get $internal slow]] == [llength $synth_blackboxes]} {
  set loaded {}
  dict for {name tap} $taps {
    if {[lindex $tap 2] eq "partition" || [dict exists $counts $name]} {
      dict set loaded $name $tap
    }
  }
  set goal 0.0
  dict for {name tap} $loaded {
    set goal [expr {max($goal, [register_arrival $tap])}]
  }
  puts [format "Registers behind every tap are padded to %.1f ps" $goal]

  dict for {name tap} $loaded {
    set net_name [[lindex $tap 1] getName]
    # A buffer is added only while it brings the registers nearer the goal.
    set before [register_arrival $tap]
    set now    $before
    set gain   $pad_step
    for {set step 0} {$step < $pad_limit} {incr step} {
      if {$goal - $now < max($pad_tolerance, $gain / 2)} {
        break
      }
      insert_buffer -net $net_name -buffer_cell $pad_buffer -buffer_name htree_pad_$name
      estimate_parasitics -placement
      set later [register_arrival $tap]
      set gain  [expr {$later - $now}]
      set now   $later
    }
    set fast [expr {[dict exists $internal fast] ? [format "%.1f" [register_arrival $tap fast]] : "-"}]
    puts [format "Tap %-8s registers at %6.1f ps, %6.1f ps after %2d pad buffers (fast %s ps)" \
      $name $before [register_arrival $tap] $step $fast]
  }
  detailed_placement
}

# ============================================================================
# Repair against the built tree
# ============================================================================
# scan_mode is held by case analysis, so its net carries no transition and
# repair leaves it alone, though it crosses the die to every partition and
# reset synchronizer (1 ns of slew in sign-off). It is repaired once with
# the case released, and the constraints are then read again.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
read_constraints_after_tree

repair_after_tree
