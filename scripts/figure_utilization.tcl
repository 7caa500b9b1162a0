# ============================================================================
# figure_utilization.tcl
# Standard-cell utilization of a partition
# ============================================================================

source scripts/read_layout.tcl

# Utilization is the standard-cell area over the core area less the macro
# footprints. A footprint is a macro with the level's placement halo, cut
# to the core, and footprints that meet are counted once.
source flow/[$block getName].cfg.tcl

set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

set cell_area 0.0
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max($core_x1, double([$box xMin]) / $dbu - $macro_halo_x)}] \
      [expr {max($core_y1, double([$box yMin]) / $dbu - $macro_halo)}] \
      [expr {min($core_x2, double([$box xMax]) / $dbu + $macro_halo_x)}] \
      [expr {min($core_y2, double([$box yMax]) / $dbu + $macro_halo)}]]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Union of the footprints over the grid of their edges
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set macro_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x1 [lindex $xs $i]
  set x2 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y1 [lindex $ys $j]
    set y2 [lindex $ys [expr {$j + 1}]]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $x2 <= $bx2 && $by1 <= $y1 && $y2 <= $by2} {
        set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
        break
      }
    }
  }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figure [format "%s utilization %.1f%% (%.0f um2 of cells, %.0f um2 core less %.0f um2 of macros)" \
  [$block getName] $utilization $cell_area $core_area $macro_area]

# The target holds at the start of placement, so it is given for the
# floorplan's DEF, and later stages print the figure alone.
if {![info exists ::env(LIMIT)] || $::env(LIMIT) eq ""} {
  puts "$figure, no target"
} else {
  set tolerance $::env(TOLERANCE)
  puts "$figure, target $::env(LIMIT)% within $tolerance points"
  if {abs($utilization - $::env(LIMIT)) > $tolerance + 1e-9} {
    puts "utilization off the target"
    exit 1
  }
}
