# ============================================================================
# figure_utilization.tcl
# Standard-cell utilization of a partition
# ============================================================================

source scripts/read_layout.tcl

# Utilization is the standard-cell area over the core area less the macro
# footprints, each macro taken with its placement halo.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width  [$box getDX]
    set height [$box getDY]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set width  [expr {$width + [$halo xMin] + [$halo xMax]}]
      set height [expr {$height + [$halo yMin] + [$halo yMax]}]
    }
    set macro_area [expr {$macro_area + double($width) * $height / ($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figure [format "%s utilization %.1f%% (%.0f um2 of cells, %.0f um2 core less %.0f um2 of macros)" \
  [$block getName] $utilization $cell_area $core_area $macro_area]

# The target holds at the start of placement, so a limit is given for the
# floorplan's DEF and none for later stages.
if {![info exists ::env(LIMIT)] || $::env(LIMIT) eq ""} {
  puts "$figure, no limit"
} else {
  puts "$figure, limit $::env(LIMIT)%"
  if {$utilization > $::env(LIMIT)} {
    puts "utilization above the limit"
    exit 1
  }
}
