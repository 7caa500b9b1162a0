# ============================================================================
# figure_hold_area.tcl
# Hold-buffer area as a share of cell area
# ============================================================================

source scripts/read_layout.tcl

# Hold repair names every buffer and delay cell that it inserts with this
# prefix and a serial number. The number keeps out RTL registers that
# happen to start with the same word.
set pattern "^$::env(HOLD_PREFIX)\[0-9\]+\$"

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set limit $::env(LIMIT)
puts [format "%s hold-buffer area %.2f%% (%d cells, %.1f of %.1f um2), limit %s%%" \
  [$block getName] $share $hold_count $hold_area $cell_area $limit]
if {$share >= $limit} {
  puts "hold-buffer area at or above the limit"
  exit 1
}
