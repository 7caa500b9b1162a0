# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl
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

if {$setup_before < 0 || $hold_before < 0} {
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
}

report_stage eco
save_checkpoint eco
