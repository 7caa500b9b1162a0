# ============================================================================
# floorplan.tcl
# Outline, macro and pin placement, rows and taps
# ============================================================================

source flow/setup.tcl

read_verilog $results/synth.v
link_design $synth_top
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# ============================================================================
# Outline
# ============================================================================
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  lassign [master_size $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set by_name {}
foreach inst $macros {
  dict set by_name [$inst getName] $inst
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]

# Column macros are split between the west and east edges before the
# outline is sized. The master named in the settings heads the west column.
if {$macro_style eq "columns"} {
  set column(west) {}
  set column(east) {}
  set column_height(west) 0.0
  set column_height(east) 0.0
  foreach inst $macros {
    lassign [master_size $inst] macro_width macro_height
    if {[[$inst getMaster] getName] eq $west_first_master} {
      set column(west) [linsert $column(west) 0 $inst]
      set side west
    } elseif {[llength $column(west)] <= [llength $column(east)]} {
      lappend column(west) $inst
      set side west
    } else {
      lappend column(east) $inst
      set side east
    }
    set column_height($side) [expr {$column_height($side) + $macro_height + 2 * $macro_halo}]
  }
}

if {$macro_style eq "slots"} {
  # The top is a slot grid. Row one holds the partitions under the export
  # strip, row two those above the AXI strip, and the middle channel runs
  # between them. Row two leaves the east end to the top's own logic and
  # the keep-out. Row one aligns its pin edges on the middle channel, and
  # row two likewise from below.
  set row_width(1) $channel
  set row_width(2) $channel
  set slot_row_height(1) 0.0
  set slot_row_height(2) 0.0
  set partition_area 0.0
  # The slot named core holds no partition. It is kept for the top's own
  # logic, whose memory arbiter is fed by every partition.
  foreach {name row orientation} $slots {
    if {$name eq "core"} {
      set row_width($row) [expr {$row_width($row) + $core_slot_width + $channel}]
      continue
    }
    lassign [master_size [$block findInst $name]] slot_width slot_height
    set slot_x($name) $row_width($row)
    set row_width($row)  [expr {$row_width($row) + $slot_width + $channel}]
    set slot_row_height($row) [expr {max($slot_row_height($row), $slot_height)}]
    set partition_area   [expr {$partition_area + ($slot_width + $channel) * ($slot_height + $channel)}]
  }
  set keepout_side [expr {$keepout_size + 2 * $keepout_halo}]
  set width [expr {max($row_width(1), $row_width(2) + $keepout_side)}]
  set height [expr {$width / $aspect_ratio}]

  # The top's own cells take the strips, the channels and the core slot at
  # the chosen utilization. Where the outline leaves them too little room,
  # it grows in height.
  set own_area [expr {$width * $height - $partition_area - $keepout_side * $keepout_side}]
  set need     [expr {$cell_area / $utilization}]
  if {$own_area < $need} {
    set height [expr {$height + ($need - $own_area) / $width}]
  }
  set least_height [expr {$slot_row_height(1) + $slot_row_height(2) + $channel + 2 * $strip_height}]
  set height [expr {max($height, $least_height)}]

  set width    [snap_up $width  $site_width]
  set height   [snap_up $height $row_height]
  set die      [list 0 0 $width $height]
  set core_box $die

  set strip    [expr {($height - $slot_row_height(1) - $slot_row_height(2) - $channel) / 2}]
  set middle_y [expr {$strip + $slot_row_height(2)}]
} else {
  # A partition's cells fill the chosen share of its core less the macro
  # footprints, each a macro with its halo inside the core. The edge that a
  # macro stands on cuts its halo on that side: the north edge for pairs,
  # the west or east edge for columns, and the north edge again for the
  # first macro of a column. The outline is stretched where the macro
  # arrangement needs more room.
  set footprint_area 0.0
  foreach inst $macros {
    lassign [master_size $inst] macro_width macro_height
    if {$macro_style eq "pairs"} {
      set footprint [expr {($macro_width + 2 * $macro_halo_x) * ($macro_height + $macro_halo)}]
    } else {
      set footprint [expr {($macro_width + $macro_halo_x) * ($macro_height + 2 * $macro_halo)}]
      if {$inst in [list [lindex $column(west) 0] [lindex $column(east) 0]]} {
        set footprint [expr {$footprint - ($macro_width + $macro_halo_x) * $macro_halo}]
      }
    }
    set footprint_area [expr {$footprint_area + $footprint}]
  }
  set core_area [expr {$cell_area / $utilization + $footprint_area}]
  set width  [expr {sqrt($core_area / $aspect_ratio)}]
  set height [expr {$width * $aspect_ratio}]

  set least_width  0.0
  set least_height 0.0
  if {$macro_style eq "pairs"} {
    foreach inst $macros {
      lassign [master_size $inst] macro_width macro_height
      set least_width [expr {$least_width + $macro_width + $pair_channel / 2 + $macro_halo_x}]
    }
  } elseif {$macro_style eq "columns"} {
    set least_height [expr {max($column_height(west), $column_height(east))}]
  }
  if {$height < $least_height} {
    set height $least_height
    set width  [expr {$core_area / $height}]
  }
  if {$width < $least_width} {
    set width  $least_width
    set height [expr {$core_area / $width}]
  }
  set width    [snap_up $width  $site_width]
  set height   [snap_up $height $row_height]
  set die      [list 0 0 $width $height]
  set core_box $die
}

initialize_floorplan -die_area $die -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

lassign $core_box core_x1 core_y1 core_x2 core_y2
if {$macro_style eq "slots"} {
  set start_utilization [expr {($cell_area + $macro_area) / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
} else {
  set start_utilization [expr {$cell_area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $footprint_area)}]
}
puts [format "Outline %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * $start_utilization}]]

# ============================================================================
# Macros
# ============================================================================
# The router reaches each macro pin by a via on an M3 track inside it. A
# macro is moved so that this track lies on the side of the pin away from
# the macro's supply bars, as it does in R0. In a mirrored macro it would
# otherwise fall next to the bars, and the vias break their corner spacing.
set m3_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
set m3_origin [microns $m3_origin]
set m3_step   [microns $m3_step]

proc pin_on_track {x inset {direction down}} {
  global m3_origin m3_step
  set tracks [expr {($x + $inset - $m3_origin) / $m3_step}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  expr {round(($tracks * $m3_step + $m3_origin - $inset) * 1000) / 1000.0}
}
if {$macro_style eq "slots"} {
  foreach {name row orientation} $slots {
    if {$name eq "core"} {
      continue
    }
    lassign [master_size [$block findInst $name]] slot_width slot_height
    if {$row == 1} {
      set y [expr {$middle_y + $channel}]
    } else {
      set y [expr {$middle_y - $slot_height}]
    }
    place_macro -macro_name $name -orientation $orientation \
      -location [list [snap_down $slot_x($name) $site_width] [snap_down $y $row_height]]
  }

  # ----------------------------------------------------------------------------
  # Middle channel
  # ----------------------------------------------------------------------------
  # Every partition's pins face the middle channel, and the placer put the
  # arbiter's request registers there beside their pins, where they took the
  # tracks that the buses need to leave the channel. Cells there are capped
  # at a low density, so that most of the top's logic goes to the core slot.
  create_blockage -region [list 0.0 $middle_y $width [expr {$middle_y + $channel}]] \
    -max_density $channel_density

  # ----------------------------------------------------------------------------
  # Keep-out of the thermal and process monitor
  # ----------------------------------------------------------------------------
  # The monitor and its halo sit on the east edge with their centre a third
  # of the way up, and block cells and the layers up to M7.
  set centre_y [expr {$height / 3}]
  set keepout [list \
    [expr {round(($width - $keepout_side) * $dbu)}] \
    [expr {round(($centre_y - $keepout_side / 2) * $dbu)}] \
    [expr {round($width * $dbu)}] \
    [expr {round(($centre_y + $keepout_side / 2) * $dbu)}]]
  odb::dbBlockage_create $block {*}$keepout
  foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$keepout
  }

  # Rows that cross the keep-out end at its west side, so that no tap or end
  # cap is placed inside it.
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
      continue
    }
    set row_site [$row getSite]
    set sites    [expr {($keepout_x1 - [$box xMin]) / [$row_site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set row_name   [$row getName]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL \
      $sites [$row_site getWidth]
  }
}

# Every macro has its signal pins on its west edge in R0. Mirrored partners
# (MY, R180) have them on the east edge.
if {$macro_style eq "pairs"} {
  # Pairs stand upright on the north edge. The left macro of a pair is
  # mirrored so that both pin edges face the channel between them, which
  # runs south from the edge into the logic.
  set pairs [expr {([llength $macros] + 1) / 2}]
  lassign [master_size [lindex $macros 0]] macro_width macro_height
  set pair_width [expr {2 * $macro_width + $pair_channel}]
  set gap [expr {($width - $pairs * $pair_width) / ($pairs + 1)}]
  set y   [snap_down [expr {$height - $macro_height}] $row_height]

  set pair_spans {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [snap_down [expr {$gap + $pair * ($pair_width + $gap)}] $site_width]
    set left  [lindex $macros [expr {2 * $pair}]]
    set right [lindex $macros [expr {2 * $pair + 1}]]
    set left_x  [pin_on_track $x [expr {$macro_width - $pin_track_inset}]]
    set right_x [pin_on_track [expr {$left_x + $macro_width + $pair_channel}] $pin_track_inset]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
    if {$right ne ""} {
      place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    }

    # Every pin of the pair leaves through the channel and its mouth. Global
    # placement keeps the channel and a band below the pair free of cells,
    # so that the wires can fan out. The blockages are soft, because taps
    # stand in both.
    set pair_x1    $left_x
    set pair_x2    [expr {$right_x + $macro_width}]
    set channel_x1 [expr {$left_x + $macro_width}]
    set channel_x2 $right_x
    set pin_channel [odb::dbBlockage_create $block [expr {round($channel_x1 * $dbu)}] \
      [expr {round($y * $dbu)}] [expr {round($channel_x2 * $dbu)}] [expr {round($height * $dbu)}]]
    set mouth [odb::dbBlockage_create $block \
      [expr {round(max(0.0, $pair_x1 - $mouth_depth) * $dbu)}] \
      [expr {round(($y - $mouth_depth) * $dbu)}] \
      [expr {round(min($width, $pair_x2 + $mouth_depth) * $dbu)}] [expr {round($y * $dbu)}]]
    $pin_channel setSoft
    $mouth setSoft
    lappend pair_spans [expr {$pair_x1 - $macro_halo_x}] [expr {$pair_x2 + $macro_halo_x}]
  }

  # The pockets beside the pairs are open only on their south side, and
  # every net of their cells crosses it. At full density that asked for
  # more tracks than the opening has, so their cell density is capped.
  set pocket_x1 0.0
  foreach {span_x1 span_x2} [concat $pair_spans [list $width $width]] {
    if {$span_x1 > $pocket_x1} {
      create_blockage -region [list $pocket_x1 $y [expr {min($span_x1, $width)}] $height] \
        -max_density $pocket_density
    }
    set pocket_x1 $span_x2
  }
} elseif {$macro_style eq "columns"} {
  # Macros stand upright on the west and east edges, stacked from the north
  # edge down, each with its pin edge facing the logic. Neighbours in a
  # column are mirrored about the row between them.
  foreach side {west east} {
    set top $height
    set flip 0
    foreach inst $column($side) {
      lassign [master_size $inst] macro_width macro_height
      set y [snap_down [expr {$top - $macro_height}] $row_height]
      if {$side eq "west"} {
        set x [pin_on_track 0.0 [expr {$macro_width - $pin_track_inset}] up]
        set orientation [expr {$flip ? "R180" : "MY"}]
      } else {
        set x [pin_on_track [expr {$width - $macro_width}] $pin_track_inset]
        set orientation [expr {$flip ? "MX" : "R0"}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set top  [expr {$y - 2 * $macro_halo}]
      set flip [expr {!$flip}]
    }
  }
}

# ----------------------------------------------------------------------------
# M5 over the macro pin columns
# ----------------------------------------------------------------------------
# A via from M5 into a macro pin spreads its M4 cover past the pin, within
# the wide-metal spacing of the macro's supply bars, and nets that join two
# macros of a column ran along the pin column on M5 and shorted there. M5 is
# kept off the column, so every pin is entered on M4 from the logic side.
if {$macro_style in {pairs columns}} {
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set pin_depth  [expr {round(0.024 * $dbu)}]
  set pin_margin [expr {round(0.020 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x1 [expr {[$box xMin] - $pin_margin}]
      set x2 [expr {[$box xMin] + $pin_depth + $pin_margin}]
    } else {
      set x1 [expr {[$box xMax] - $pin_depth - $pin_margin}]
      set x2 [expr {[$box xMax] + $pin_margin}]
    }
    odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
  }
}

# ============================================================================
# Pins
# ============================================================================
# Every interface has its own edge, or a stretch of it given as shares of
# the edge's length from its west or south end. The clock pin stands at the
# centre of its edge, where the tree starts.
set placed_ports {}
foreach {pattern side} $pin_sides {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $placed_ports && $name ne "clk"} {
      lappend names $name
      lappend placed_ports $name
    }
  }
  if {![llength $names]} {
    continue
  }
  set region $side:*
  if {[dict exists $pin_spans $pattern]} {
    lassign [dict get $pin_spans $pattern] start end
    set length [expr {$side in {top bottom} ? $width : $height}]
    set region [format "%s:%.3f-%.3f" $side [expr {$start * $length}] [expr {$end * $length}]]
  }
  set_io_pin_constraint -pin_names $names -region $region
}

set clock_x [expr {$width / 2}]
set clock_y [expr {$clock_side eq "top" ? $height : 0.0}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $clock_x $clock_y] -force_to_die_boundary

# The supply straps run to the die edge on the pin layers, so pins keep
# clear of every strap pair and its neighbouring tracks.
if {[info exists top_straps]} {
  set strap_rows $top_straps
} else {
  set strap_rows [list $grid_top_layer $strap_width $strap_spacing $strap_pitch $strap_offset]
}
set exclusions {}
foreach {layer strap_size strap_gap pitch offset} $strap_rows {
  if {$layer in $pin_ver_layers} {
    set sides  {top bottom}
    set length $width
  } elseif {$layer in $pin_hor_layers} {
    set sides  {left right}
    set length $height
  } else {
    continue
  }
  for {set start $offset} {$start < $length} {set start [expr {$start + $pitch}]} {
    set from [expr {max(0.0, $start - $strap_clearance)}]
    set to   [expr {min($length, $start + 2 * $strap_size + $strap_gap + $strap_clearance)}]
    foreach side $sides {
      lappend exclusions -exclude [format "%s:%.3f-%.3f" $side $from $to]
    }
  }
}
if {[info exists pin_length]} {
  set_pin_length -ver_length $pin_length
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers {*}$exclusions

# ============================================================================
# Rows and taps
# ============================================================================
# The horizontal halo takes half a pair channel, so that no short row piece
# without a tap is left between the macros of a pair.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

save_checkpoint floorplan 1
