# ============================================================================
# global_place.tcl
# Global placement with scan chains stitched by location
# ============================================================================

source flow/setup.tcl
load_checkpoint scan

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed

# ============================================================================
# Scan chains
# ============================================================================
# Flops are split into equal stripes along the edge that holds the scan pins,
# and each stripe is walked in bands that go away from that edge and back,
# so that a chain starts and ends near its pins and stays in one region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y

foreach {pattern side} $pin_sides {
  if {[string match $pattern scan_in]} {
    set scan_side $side
    break
  }
}
set along_x   [expr {$scan_side in {bottom top}}]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$along_x} {
    set along $x
    set away  [expr {$scan_side eq "bottom" ? $y : $die_y - $y}]
  } else {
    set along $y
    set away  [expr {$scan_side eq "left" ? $x : $die_x - $x}]
  }
  lappend flops [list $along $away $inst]
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %8s %10s  %s" chain flops inverted "first / last"]
set band [expr {round($scan_band * $dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first  [expr {$chain * $count / $scan_chains}]
  set last   [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]

  # Bands across the stripe, walked out and back in turn
  set ordered {}
  set start [lindex $stripe 0 0]
  foreach flop $stripe {
    lassign $flop along away inst
    set index [expr {($along - $start) / $band}]
    set key   [expr {$index % 2 ? -$away : $away}]
    lappend ordered [list $index $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

  # Stitch from scan_in through SI and QN to scan_out
  set previous [$block findBTerm "scan_in\[$chain\]"]
  set net [$previous getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $previous connect $net
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN]]
  }

  # The constant that drove scan_out goes, with its tie cell if nothing else
  # reads it.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    if {[llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net

  # Each flop stores its SI input inverted at QN, so a chain of odd length
  # gives scan_out inverted against scan_in.
  set length [llength $ordered]
  puts $report [format "%-6d %8d %10s  %s / %s" $chain $length \
    [expr {$length % 2 ? "yes" : "no"}] \
    [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $place_density \
  -random_seed $place_seed

save_checkpoint global 1
write_verilog -remove_cells [list $tap_cell] $results/global.v
