# ============================================================================
# figure_slvt.tcl
# SLVT share of a level's standard cells
# ============================================================================

source scripts/read_layout.tcl

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set limit $::env(LIMIT)
puts [format "%s SLVT share %.2f%% (%d of %d cells), limit %s%%" \
  [$block getName] $share $slvt $cells $limit]
if {$share > $limit} {
  puts "SLVT share above the limit"
  exit 1
}
