# ============================================================================
# figure_channels.tcl
# Widths of the top's channels between partitions
# ============================================================================

source scripts/read_layout.tcl
source flow/cb_top.cfg.tcl

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match cb_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $boxes] < 2} {
  puts "fewer than two partitions in $::env(DEF)"
  exit 1
}

# Free span between two boxes along one axis, or -1 where they overlap
proc gap {low_a high_a low_b high_b} {
  if {$high_a <= $low_b} {
    return [expr {$low_b - $high_a}]
  }
  if {$high_b <= $low_a} {
    return [expr {$low_a - $high_b}]
  }
  return -1
}

# A channel lies between two partitions that face each other across a gap
# with no third partition in it.
proc blocked {boxes first second vertical} {
  lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
  lassign [dict get $boxes $second] bx1 by1 bx2 by2
  if {$vertical} {
    set low [expr {min($ay2, $by2)}]
    set high [expr {max($ay1, $by1)}]
    set across_low [expr {max($ax1, $bx1)}]
    set across_high [expr {min($ax2, $bx2)}]
  } else {
    set low [expr {min($ax2, $bx2)}]
    set high [expr {max($ax1, $bx1)}]
    set across_low [expr {max($ay1, $by1)}]
    set across_high [expr {min($ay2, $by2)}]
  }
  dict for {name box} $boxes {
    if {$name eq $first || $name eq $second} {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      set inside [expr {$y1 < $high && $y2 > $low && $x1 < $across_high && $x2 > $across_low}]
    } else {
      set inside [expr {$x1 < $high && $x2 > $low && $y1 < $across_high && $y2 > $across_low}]
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

set limit $::env(LIMIT)
set widest 0.0
set names [lsort [dict keys $boxes]]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
    lassign [dict get $boxes $second] bx1 by1 bx2 by2
    set across_x [gap $ax1 $ax2 $bx1 $bx2]
    set across_y [gap $ay1 $ay2 $by1 $by2]
    if {$across_y < 0 && $across_x >= 0} {
      set vertical 0
      set width $across_x
    } elseif {$across_x < 0 && $across_y >= 0} {
      set vertical 1
      set width $across_y
    } else {
      continue
    }
    if {[blocked $boxes $first $second $vertical]} {
      continue
    }
    set width [expr {double($width) / $dbu}]
    # Two partitions on either side of the top's core slot face each other
    # across the slot and its two channels, which is no plain channel.
    if {$width >= $core_slot_width} {
      puts [format "core slot %-8s %-8s %6.2f um" $first $second $width]
      continue
    }
    set widest [expr {max($widest, $width)}]
    puts [format "channel %-8s %-8s %-10s %6.2f um" $first $second \
      [expr {$vertical ? "horizontal" : "vertical"}] $width]
  }
}

puts [format "%s widest channel %.2f um, limit %s um" [$block getName] $widest $limit]
if {$widest > $limit} {
  puts "channel wider than the limit"
  exit 1
}
