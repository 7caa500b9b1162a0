# ============================================================================
# abstract.tcl
# Partition views for the top, one corner a session
# ============================================================================

source flow/setup.tcl

# The views are timed without the port driver, which a timing model would
# count into every arc from the clock port. A partition with its tree built
# gives early views, so that the top can start before the partition is
# routed.
set abstract_view 1

proc trim_pin_obstructions {lef} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  # Pin shapes by layer
  set pins {}
  set layer ""
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {!$in_obstruction && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend pins $layer [list $x1 $y1 $x2 $y2]
    }
  }

  set kept {}
  set dropped 0
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obstruction && [dict exists $pins $layer] &&
              [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      set touches 0
      foreach pin [dict get $pins $layer] {
        lassign $pin px1 py1 px2 py2
        if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
          set touches 1
          break
        }
      }
      if {$touches} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Obstructions on pins taken out: $dropped"
}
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
  # writer also lists each pin's own metal as an obstruction, so every
  # obstruction that touches a pin on its layer is taken out: it is the
  # pin's net, which the top may touch.
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $results/$level.lef
  trim_pin_obstructions $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
