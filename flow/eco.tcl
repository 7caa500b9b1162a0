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
# wires, which the placement estimates did not foresee: each tap that
# arrives more than tap_tolerance before the latest gets a chain of delay
# buffers in front of it, one for every whole tap_delay_step of the gap.
proc tap_times {} {
  set times {}
  foreach pin [get_pins -quiet htree_tap_*/Y] {
    dict set times [get_full_name $pin] [arrival [get_full_name $pin]]
  }
  return $times
}

proc spread {times} {
  expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}
}

set tap_delays {}
set tap_times [tap_times]
if {[dict size $tap_times]} {
  set latest [tcl::mathfunc::max {*}[dict values $tap_times]]
  puts [format "Routed tap spread %.1f ps" [spread $tap_times]]
  dict for {pin time} $tap_times {
    set gap [expr {$latest - $time}]
    if {$gap > $tap_tolerance} {
      set count [expr {int($gap / $tap_delay_step)}]
      if {$count > 0} {
        dict set tap_delays [lindex [split $pin /] 0] $count
      }
    }
  }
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

if {$setup_before < 0 || $hold_before < 0 || [dict size $tap_delays] || $slew_misses} {
  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  # Cells that the repair leaves alone keep their places. New and resized
  # cells are legalized among them, and every net that gains, loses or
  # moves a pin is routed again.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  dict for {tap count} $tap_delays {
    regsub {^htree_tap_} $tap {} name
    set names {}
    for {set index 0} {$index < $count} {incr index} {
      lappend names htree_delay_eco_${name}_$index
    }
    delay_tap [$block findInst $tap] $names
    puts "Tap $tap: $count delay buffers"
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
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental

  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $results/eco_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1

  extract_both eco_after
  puts [format "After repair: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
  if {[dict size $tap_times]} {
    puts [format "Tap spread after repair %.1f ps" [spread [tap_times]]]
  }
}

report_stage eco
save_checkpoint eco
