# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl
source flow/clock_tree.tcl
load_checkpoint route

set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

# The kit has one set of extraction rules, which serves both corners. The
# parasitics are read back for each corner, since a session with two
# corners otherwise times the fast one on estimates.
proc extract_both {name} {
  global platform_dir results corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach view_corner $corners {
    read_spef -corner $view_corner $results/$name.spef
  }
}

extract_both eco_before
report_stage eco_before

# Worst slack over both corners
proc worst {path_delay} {
  with_output_to_variable text {report_worst_slack -$path_delay -digits 3}
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

set setup_before [worst max]
set hold_before  [worst min]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Clock taps
# ----------------------------------------------------------------------------
# At the top, the H-tree's taps are balanced once more on the extracted
# wires, which the placement estimates did not foresee. A tap is measured
# midway between its early and late arrival at every corner, as the flat
# check counts it. Each tap more than tap_tolerance before the latest gets
# a chain of delay buffers, whose length and last cell are chosen among
# tap_trim_buffers by timing every choice on the extracted wires. The
# choice that comes nearest the latest tap at both corners is kept, since
# whole delay buffers of about 18 ps left taps up to 10 ps past the latest.
proc tap_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at $pin"
  }
  expr {($early + $late) / 2}
}

proc tap_times {} {
  set times {}
  foreach pin [get_pins -quiet htree_tap_*/Y] {
    set name [get_full_name $pin]
    dict set times [lindex [split $name /] 0] [lmap view_corner $::corners {tap_arrival $name $view_corner}]
  }
  return $times
}

# Spread of the taps at each corner
proc spreads {times} {
  set result {}
  for {set index 0} {$index < [llength $::corners]} {incr index} {
    set values [lmap time [dict values $times] {lindex $time $index}]
    lappend result [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $result
}

proc latest {times} {
  set result {}
  for {set index 0} {$index < [llength $::corners]} {incr index} {
    lappend result [tcl::mathfunc::max {*}[lmap time [dict values $times] {lindex $time $index}]]
  }
  return $result
}

# Largest distance of a tap from the aim over the corners
proc tap_miss {tap aim} {
  set miss 0.0
  foreach view_corner $::corners goal $aim {
    set miss [expr {max($miss, abs($goal - [tap_arrival $tap/Y $view_corner]))}]
  }
  return $miss
}

proc format_times {values} {
  join [lmap value $values {format %.1f $value}] " / "
}

# The delay buffers in front of a tap, nearest the tap last
proc tap_chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match htree_delay_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Takes the last delay buffer out from in front of a tap
proc drop_last_delay {tap} {
  set last [lindex [tap_chain $tap] end]
  set input [$tap findITerm A]
  set upper [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  $input connect $upper
}

proc swap_cell {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Chain length and last cell for each early tap, timed on the current
# wires and left out again
proc plan_taps {times} {
  global block tap_tolerance tap_trim_buffers tap_chain_limit
  set aim [latest $times]
  set plan {}
  dict for {name time} $times {
    set gap [tcl::mathfunc::max {*}[lmap goal $aim value $time {expr {$goal - $value}}]]
    if {$gap <= $tap_tolerance} {
      continue
    }
    set tap [$block findInst $name]
    set built [llength [tap_chain $tap]]
    set best [list 0 "" [tap_miss $name $aim]]
    for {set count 1} {$count <= $tap_chain_limit} {incr count} {
      delay_tap $tap [list htree_delay_trial_$count]
      set last [lindex [tap_chain $tap] end]
      foreach master $tap_trim_buffers {
        swap_cell $last $master
        set miss [tap_miss $name $aim]
        if {$miss < [lindex $best 2]} {
          set best [list $count $master $miss]
        }
      }
      swap_cell $last $::tap_delay_buffer
      set late_all 1
      foreach view_corner $::corners goal $aim {
        if {[tap_arrival $name/Y $view_corner] < $goal} {
          set late_all 0
        }
      }
      if {$late_all} {
        break
      }
    }
    while {[llength [tap_chain $tap]] > $built} {
      drop_last_delay $tap
    }
    if {[lindex $best 0]} {
      dict set plan $name [lrange $best 0 1]
      puts [format "Tap %s: %d delay buffers, the last %s, %.1f ps from the latest" $name {*}$best]
    }
  }
  return $plan
}

set tap_plan {}
set tap_times [tap_times]
if {[dict size $tap_times]} {
  puts "Routed tap spread [format_times [spreads $tap_times]] ps ($corners)"
  set tap_plan [plan_taps $tap_times]
}

# Slew on the extracted wires
# A level that sets eco_slew_repair also has its slew limits repaired here:
# at the top, long channel nets that the tree stage buffered on estimates
# came out over the limit once routed.
set slew_misses 0
if {[info exists eco_slew_repair] && $eco_slew_repair} {
  set slew_misses [sta::max_slew_violation_count]
  puts "Routed slew misses: $slew_misses"
}

# ----------------------------------------------------------------------------
# Changes on the routed database
# ----------------------------------------------------------------------------
# Cells that a change leaves alone keep their places. New and resized cells
# are legalized among them, and every net that gains, loses or moves a pin
# is routed again.
proc placement_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  return $before
}

proc unchanged {before inst} {
  expr {[dict exists $before [$inst getName]] &&
    [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}

proc route_changes {before name} {
  global results filler_cells min_route_layer max_route_layer
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {[unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental

  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $results/${name}_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
  extract_both $name
}

if {$setup_before < 0 || $hold_before < 0 || [dict size $tap_plan] || $slew_misses} {
  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  set before [placement_snapshot]

  dict for {tap choice} $tap_plan {
    lassign $choice count master
    regsub {^htree_tap_} $tap {} name
    set names {}
    for {set index 0} {$index < $count} {incr index} {
      lappend names htree_delay_eco_${name}_$index
    }
    delay_tap [$block findInst $tap] $names
    swap_cell [$block findInst [lindex $names end]] $master
  }

  # Each driver of a net over its slew limit is swapped for the next
  # larger buffer of its flavour, and nothing else is touched; a repair of
  # the whole design here added 788 buffers and cost 33 ps of setup.
  if {$slew_misses} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
      set inst [$block findInst [get_full_name [get_property $driver instance]]]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx(\d+)(f?)_(.*)$} $master -> drive suffix flavour]} {
        foreach larger {3 4 6 8 12 16} {
          set bigger [[ord::get_db] findMaster BUFx${larger}${suffix}_$flavour]
          if {$larger > $drive && $bigger ne "NULL"} {
            $inst swapMaster $bigger
            puts "Slew at $pin: [$inst getName] from $master to [$bigger getName]"
            break
          }
        }
      } else {
        puts "Slew at $pin: driver [$inst getName] ($master) left as it is"
      }
    }
  }
  repair_both
  route_changes $before eco_after
  puts [format "After repair: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
}

# ----------------------------------------------------------------------------
# Drivers over their slew limit after repair
# ----------------------------------------------------------------------------
# Hold repair places its delay cells by the driver of the path, so a weak
# delay cell can end up driving the long wire to the sink, and a partition
# pin can drive a wire that is too long for its port driver. Each such net
# gets a buffer at its driver that takes over the loads, and the changed
# nets are routed again.
proc slew_nets {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc buffer_driver {net name} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "Slew on [$net getName]: driven by a port, left as it is"
    return
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_slew_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "Slew on [$net getName]: $name at [[$driver getInst] getName]"
}

# Rerouting can push other nets over, so the pass is repeated up to
# eco_slew_rounds times.
if {[info exists eco_slew_repair] && $eco_slew_repair} {
  set index 0
  for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
    set nets [slew_nets]
    if {![llength $nets]} {
      break
    }
    set before [placement_snapshot]
    foreach net $nets {
      buffer_driver $net eco_slew_buffer_$index
      incr index
    }
    route_changes $before eco_slew
    puts [format "After slew buffers, round %d: setup %.1f ps, hold %.1f ps, %d slew misses" \
      $round [worst max] [worst min] [sta::max_slew_violation_count]]
  }
}

if {[dict size $tap_times]} {
  puts "Tap spread after repair [format_times [spreads [tap_times]]] ps ($corners)"
}

report_stage eco
save_checkpoint eco
