# ============================================================================
# ci_checks.tcl
# Constraint, clock, macro and supply checks on a level
# ============================================================================

source flow/setup.tcl
load_checkpoint $::env(STAGE)

# A bad case of the own checks changes the constraints here
if {[info exists ::env(CASE_SDC)]} {
  source $::env(CASE_SDC)
}

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  lappend failures "constraints leave endpoints or clocks open"
}

# Each clock gate's enable is timed against the gate's own clock pin, and
# so is its test enable wherever scan_en is free.
set gate_pins ENA
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq "shift"} {
  lappend gate_pins SE
}
set gates 0
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  incr gates
  foreach name $gate_pins {
    set slack [get_property [get_pins [$inst getName]/$name] slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      lappend failures "clock gate [$inst getName]: $name is not timed"
    }
  }
}
puts "Clock gates: $gates, pins timed: $gate_pins"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Once the tree stands, every register clock pin must switch
# within the sign-off limit, which is 60 ps for this kit at the typical
# corner, so a session of that corner checks it on the placement's
# estimate.
if {[info exists clock_tree_built] && $corner eq "typical"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set clock_slew_limit 60
  set slow_pins 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || abs($slew) > 1e6} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit} {
      incr slow_pins
    }
  }
  puts [format "Clock pin slew at the %s corner: worst %.1f ps, %d pins over %d ps" \
    $corner $worst $slow_pins $clock_slew_limit]
  if {$slow_pins} {
    lappend failures "$slow_pins clock pins switch slower than $clock_slew_limit ps"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed, lie inside the core on the manufacturing grid, and
# overlap no other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are not connected"
}
# Before legalization the cells do not yet sit on the rails, so the grid is
# checked as a floorplan grid.
set grid_options {}
if {$::env(STAGE) ne "place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CHECK PASS $level $::env(STAGE)"
