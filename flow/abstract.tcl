# ============================================================================
# abstract.tcl
# Partition views for the top, one corner a session
# ============================================================================

source flow/setup.tcl
source $::env(PNR_HOOKS)

# The views are timed without the port driver, which a timing model would
# count into every arc from the clock port. A partition with its tree built
# gives early views, so that the top can start before the partition is
# routed.
set abstract_view 1

set view_stage $::env(VIEW_STAGE)
load_checkpoint $view_stage
if {$view_stage eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

# The top pads its own registers to this mean register latency.
set channel [open $results/clock_latency_$corner.txt w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel

if {$corner eq "slow"} {
  # Within 1 um of the edge the view keeps the layout's own shapes, unbloated.
  # A view that closed each whole layer covered the pins too, and the top's
  # router counted a spacing fault at each of the 4,117 partition pins. The
  # writer also lists each pin's own metal as an obstruction, so a script
  # fits the obstructions to the pins.
  set edge_band 1.0
  write_edge_abstract $edge_band $results/$level.lef

  # The writer leaves out cut layers, so the top's router put its V4 cuts
  # at the pins too close to the partition's own. Every cut within the edge
  # band goes into the view as an obstruction.
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {round($edge_band * $dbu)}]
  set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
    [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]

  proc band_cuts {via x y inner dbu} {
    lassign $inner left bottom right top
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "CUT"} {
        continue
      }
      set x1 [expr {$x + [$box xMin]}]
      set y1 [expr {$y + [$box yMin]}]
      set x2 [expr {$x + [$box xMax]}]
      set y2 [expr {$y + [$box yMax]}]
      if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
        lappend cuts [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
      }
    }
    return $cuts
  }

  set cuts {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape  [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend cuts {*}[band_cuts $via {*}[$shape getViaXY] $inner $dbu]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend cuts {*}[band_cuts $via {*}[$box getViaXY] $inner $dbu]
        }
      }
    }
  }

  set channel [open $results/${level}_edge_cuts.txt w]
  puts $channel [join $cuts \n]
  close $channel
  puts [exec python3 flow/trim_obstructions.py $results/$level.lef $results/${level}_edge_cuts.txt]
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
