# ============================================================================
# figure_clocking.tcl
# Clock figures of the flat slice, one corner
# ============================================================================

set build   $::env(BUILD)
set results $::env(RESULTS)
set corner  $::env(CORNER)
set mode    $::env(SIGNOFF_MODE)

source flow/platform.tcl
source flow/cb_top.cfg.tcl
source $::env(PNR_HOOKS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The read is that of the flat timing: every partition copy takes its own
# level's netlist and SPEF below its instance path.
foreach partition $synth_blackboxes {
  read_verilog $build/$partition/final.v
}
read_verilog $build/cb_top/final.v
link_design -hier cb_top
read_spef $build/cb_top/final.spef

set channel [open $build/cb_top/final.v]
set netlist [read $channel]
close $channel
set instances {}
foreach partition $synth_blackboxes {
  foreach {match inst} [regexp -all -inline "\\m$partition\\s+(\\S+)\\s*\\(" $netlist] {
    read_spef -path $inst $build/$partition/final.spef
    dict set instances $inst $partition
  }
}

set ::clock_tree_built 1
read_sdc constraints/cb_top.sdc
source $platform_dir/setRC.tcl

# ============================================================================
# Procedures
# ============================================================================
set figures [open $results/clocking_${mode}_$corner.txt w]

proc say {args} {
  set line [format {*}$args]
  puts $::figures $line
  puts $line
}

proc give_up {message} {
  say "FAIL %s" $message
  close $::figures
  exit 1
}

# Early, late and midway rising arrival, empty where no clock arrives
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  list $early $late [expr {($early + $late) / 2}]
}

# Instance that owns a pin: a partition copy, the top, or a port. A cell's
# name is given with a slash after it.
proc owner {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return port
  }
  if {[dict exists $::instances [lindex $parts 0]]} {
    return [lindex $parts 0]
  }
  return top
}

proc total {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[total $values] / [llength $values]}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

say "clocking %s %s" $mode $corner

# ============================================================================
# Taps and partition clock pins
# ============================================================================
set taps {}
foreach pin [get_pins -quiet htree_tap_*/Y] {
  set times [arrivals $pin]
  if {$times eq ""} {
    continue
  }
  regsub {^htree_tap_} [get_full_name [get_property $pin instance]] {} name
  dict set taps $name [list $pin [lindex $times 2]]
}
if {![dict size $taps]} {
  give_up "no clocked H-tree tap"
}

say "%-12s %-10s %10s" tap kind arrival_ps
foreach name [lsort -dictionary [dict keys $taps]] {
  set time [lindex [dict get $taps $name] 1]
  set kind [expr {[dict exists $instances $name] ? "partition" : "cluster"}]
  say "%-12s %-10s %10.1f" $name $kind $time
}
set tap_times [lmap tap [dict values $taps] {lindex $tap 1}]
say "tap_spread_ps %.1f" [spread $tap_times]

set pin_times {}
foreach inst [lsort [dict keys $instances]] {
  set times [arrivals [get_pins $inst/clk]]
  if {$times eq ""} {
    give_up "no clock at $inst/clk"
  }
  dict set pin_times $inst [lindex $times 2]
  say "clock_pin %-8s %10.1f" $inst [lindex $times 2]
}

# ============================================================================
# Clock port
# ============================================================================
with_output_to_variable text {report_net clk}
if {![regexp {Total capacitance: [-0-9.]+-([-0-9.]+)} $text -> port_load]} {
  give_up "no load on the clk port"
}
say "clock_port slew %.1f ps, load %.1f fF" [get_property [get_ports clk] slew_max_rise] $port_load

# ============================================================================
# Clock network below the taps
# ============================================================================
# Each tap's output is walked through buffers (Y) and clock gates (GCLK)
# into the partitions' own trees, down to the clock pins of registers and
# macros. A pin found behind a gate is marked gated.
proc clock_output {inst} {
  foreach name {Y GCLK} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return [list $pin [expr {$name eq "GCLK"}]]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
        if {[get_full_name $load] ne [get_full_name $pin]} {
          lappend loads $load
        }
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set leaves {}
set gate_pins {}
dict for {name tap} $taps {
  set stack [list [list [lindex $tap 0] 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] driver gated
    set stack [lrange $stack 0 end-1]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
      continue
    }
    foreach load [net_loads $net] {
      set inst [get_property $load instance]
      set output [clock_output $inst]
      if {$output eq ""} {
        dict set leaves [get_full_name $load] [list $load $name $gated]
        continue
      }
      lassign $output next through_gate
      if {$through_gate} {
        dict set gate_pins [get_full_name $load] $load
      }
      lappend stack [list $next [expr {$gated || $through_gate}]]
    }
  }
}

# Registers, macros and the groups they belong to: a partition copy, or
# the top's cluster of each tap
set registers {}
set macro_pins {}
set slew_worst 0.0
set slew_pin ""
dict for {pin_name leaf} $leaves {
  lassign $leaf pin tap gated
  set inst [get_property $pin instance]
  set times [arrivals $pin]
  if {$times eq ""} {
    continue
  }
  set group [owner $pin_name]
  if {$group eq "top"} {
    set group $tap
  }
  if {[string match fakeregfile* [get_property $inst ref_name]]} {
    dict set macro_pins $pin_name [list $group {*}$times]
  } else {
    dict set registers $pin_name [list $group $gated {*}$times]
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $pin_name
  }
}
if {![dict size $registers]} {
  give_up "no clocked register below the taps"
}

set all_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {![string match fakeregfile* [get_property $inst ref_name]] &&
      ![llength [get_pins -quiet [get_full_name $inst]/GCLK]]} {
    incr all_clock_pins
  }
}
say "registers %d of %d, macro_clock_pins %d, clock_gates %d" \
  [dict size $registers] $all_clock_pins [dict size $macro_pins] [dict size $gate_pins]
say "clock_pin_slew_max %.1f ps at %s" $slew_worst $slew_pin

# ============================================================================
# Insertion delay by group
# ============================================================================
# The top part runs from the clk port to the partition's clock pin, or to
# a cluster's tap output. The local part is the rest, up to the mean of
# the group's registers.
set by_group {}
dict for {pin_name register} $registers {
  lassign $register group gated early late mid
  dict lappend by_group $group [list $mid $early $late $gated]
}

say "%-8s %9s %8s %8s %8s %8s %8s %8s %8s" \
  group registers top_ps local_ps mean_ps min_ps max_ps skew_ps ocv_ps
set group_means {}
set all_mids {}
foreach group [lsort [dict keys $by_group]] {
  set entries [dict get $by_group $group]
  set mids  [lmap entry $entries {lindex $entry 0}]
  set ocv   [lmap entry $entries {expr {[lindex $entry 2] - [lindex $entry 1]}}]
  set top_part [expr {[dict exists $pin_times $group] ? [dict get $pin_times $group] \
    : [lindex [dict get $taps $group] 1]}]
  set group_mean [mean $mids]
  dict set group_means $group $group_mean
  lappend all_mids {*}$mids
  say "%-8s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $mids] \
    $top_part [expr {$group_mean - $top_part}] $group_mean [tcl::mathfunc::min {*}$mids] \
    [tcl::mathfunc::max {*}$mids] [spread $mids] [mean $ocv]
}
say "insertion_mean_ps %.1f" [mean $all_mids]
say "insertion_max_ps %.1f" [tcl::mathfunc::max {*}$all_mids]
say "register_skew_ps %.1f" [spread $all_mids]
say "group_mean_spread_ps %.1f" [spread [dict values $group_means]]

# ============================================================================
# Macro clocks
# ============================================================================
# The lead is the mean of the copy's registers less the macro pin's
# arrival, so a positive lead clocks the macro early.
say "%-48s %-8s %9s %8s" macro_pin group arrival_ps lead_ps
set leads {}
foreach pin_name [lsort -dictionary [dict keys $macro_pins]] {
  lassign [dict get $macro_pins $pin_name] group early late mid
  set lead [expr {[dict get $group_means $group] - $mid}]
  dict lappend leads [dict get $instances $group] $lead
  say "%-48s %-8s %9.1f %8.1f" $pin_name $group $mid $lead
}
dict for {level values} $leads {
  say "macro_lead %-8s pins %2d, min %.1f, mean %.1f, max %.1f ps" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# ============================================================================
# Clock gates
# ============================================================================
set gated_groups {}
foreach group [dict keys $by_group] {
  set level [expr {[dict exists $instances $group] ? $group : "top"}]
  foreach entry [dict get $by_group $group] {
    dict lappend gated_groups $level/[lindex $entry 3] [lindex $entry 0]
  }
}
set gate_times {}
dict for {pin_name pin} $gate_pins {
  set times [arrivals $pin]
  if {$times ne ""} {
    set level [owner $pin_name]
    dict lappend gate_times $level [lindex $times 2]
  }
}
say "%-8s %6s %12s %9s %12s %9s %9s" level gates gated_regs gated_ps ungated_regs ungated_ps gate_clk_ps
foreach level [concat top [lsort [dict keys $instances]]] {
  set gated   [expr {[dict exists $gated_groups $level/1] ? [dict get $gated_groups $level/1] : {}}]
  set ungated [expr {[dict exists $gated_groups $level/0] ? [dict get $gated_groups $level/0] : {}}]
  set gates   [expr {[dict exists $gate_times $level] ? [dict get $gate_times $level] : {}}]
  say "%-8s %6d %12d %9.1f %12d %9.1f %9.1f" $level [llength $gates] \
    [llength $gated] [mean $gated] [llength $ungated] [mean $ungated] [mean $gates]
}

# ============================================================================
# Paths across partition boundaries
# ============================================================================
# A crossing starts at a register in one of u_bank0 to u_bank3, u_comp and
# the top, and ends at a register in another. Paths from and to ports are
# the port budgets' and stay out. Each partition copy is searched through
# its input pins and through its output pins.
proc launch_clock_pin {start} {
  set inst [get_property $start instance]
  lindex [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] 0
}

proc crossing_paths {path_delay search_count} {
  set found {}
  foreach inst [dict keys $::instances] {
    foreach direction {input output} {
      set boundary [get_pins -quiet $inst/* -filter "direction == $direction"]
      set paths [find_timing_paths -path_delay $path_delay -through $boundary \
        -group_path_count $search_count -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set from  [owner [get_full_name $start]]
        set to    [owner [get_full_name $end]]
        if {$from eq "port" || $to eq "port" || $from eq $to} {
          continue
        }
        dict set found "[get_full_name $start] [get_full_name $end]" [list $path $from $to]
      }
    }
  }
  lsort -real -index 0 [lmap {key value} $found {
    list [get_property [lindex $value 0] slack] {*}$value
  }]
}

# Launch and capture clock arrivals of a path, early or late as the check
# takes them
proc path_clocks {path path_delay} {
  set launch  [arrivals [launch_clock_pin [get_property $path startpoint]]]
  set capture [arrivals [get_property $path endpoint_clock_pin]]
  if {$path_delay eq "min"} {
    list [lindex $launch 0] [lindex $capture 1]
  } else {
    list [lindex $launch 1] [lindex $capture 0]
  }
}

proc report_crossings {path_delay count} {
  set paths [crossing_paths $path_delay 200]
  if {![llength $paths]} {
    give_up "no $path_delay path across a partition boundary"
  }
  say "%-4s %8s %-8s %-8s %9s %9s %8s  %s" $path_delay slack_ps from to launch_ps capture_ps skew_ps "startpoint -> endpoint"
  foreach entry [lrange $paths 0 [expr {$count - 1}]] {
    lassign $entry slack path from to
    lassign [path_clocks $path $path_delay] launch capture
    say "%-4s %8.1f %-8s %-8s %9.1f %9.1f %8.1f  %s -> %s" $path_delay $slack $from $to \
      $launch $capture [expr {$capture - $launch}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  say "crossing_%s_paths_compared %d" $path_delay [llength $paths]
  return [lindex $paths 0]
}

set worst_hold [report_crossings min 10]
report_crossings max 1

# ----------------------------------------------------------------------------
# Budget that the worst crossing uses
# ----------------------------------------------------------------------------
# The hold check compares the capture clock's late arrival with the launch
# clock's early one. Their distance is split into the midway arrivals'
# difference and each end's share of the derate; the timer then takes back
# the derate on the shared part of the tree and adds the uncertainty.
set worst_path [lindex $worst_hold 1]
with_output_to_variable text {
  report_checks -path_delay min -from [launch_clock_pin [get_property $worst_path startpoint]] \
    -to [get_property $worst_path endpoint] -format full_clock_expanded
}
set uncertainty ""
set credit ""
regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit
if {$uncertainty eq "" || $credit eq ""} {
  give_up "no clock uncertainty or common path credit in the worst crossing's report"
}
lassign [arrivals [launch_clock_pin [get_property $worst_path startpoint]]] launch_early launch_late launch_mid
lassign [arrivals [get_property $worst_path endpoint_clock_pin]] capture_early capture_late capture_mid
say "hold_budget midway %.1f, capture derate %.1f, launch derate %.1f, skew %.1f ps" \
  [expr {$capture_mid - $launch_mid}] [expr {$capture_late - $capture_mid}] \
  [expr {$launch_mid - $launch_early}] [expr {$capture_late - $launch_early}]
say "hold_budget common path credit %.1f, uncertainty %.1f, slack %.1f ps" \
  [expr {abs($credit)}] $uncertainty [lindex $worst_hold 0]

# ============================================================================
# Hold cells at crossings
# ============================================================================
# Hold repair names its cells hold and a serial number. A hold cell is at a
# crossing when some register that starts a path into it and some register
# that ends a path from it lie in different instances. Of the rest, a cell
# with a top port at either end of its paths is counted at the ports. The
# cones come from the router's hook.
proc cell_area {inst} {
  get_property [get_lib_cells -of_objects $inst] area
}

set hold {}
foreach inst [get_cells -quiet -hierarchical hold*] {
  set name [get_full_name $inst]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  set input  [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set starts {}
  foreach pin [fanin_startpoints $input] {
    dict set starts [owner [get_full_name $pin]] 1
  }
  set ends {}
  foreach pin [fanout_endpoints $output] {
    dict set ends [owner [get_full_name $pin]] 1
  }
  set crossing 0
  foreach from [dict keys $starts] {
    foreach to [dict keys $ends] {
      if {$from ne "port" && $to ne "port" && $from ne $to} {
        set crossing 1
      }
    }
  }
  set level [owner $name/]
  set area [cell_area $inst]
  dict lappend hold $level/all $area
  if {$crossing} {
    dict lappend hold $level/crossing $area
  } elseif {[dict exists $starts port] || [dict exists $ends port]} {
    dict lappend hold $level/port $area
  }
}

set level_area {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {![llength $cell] || [string match fakeregfile* [get_property $cell name]]} {
    continue
  }
  dict lappend level_area [owner [get_full_name $inst]/] [get_property $cell area]
}

proc hold_areas {level kind} {
  expr {[dict exists $::hold $level/$kind] ? [dict get $::hold $level/$kind] : {}}
}

say "%-8s %9s %8s %9s %8s %9s %9s %8s %9s" \
  level cell_um2 hold hold_um2 crossing cross_um2 cross_pct port port_um2
foreach level [concat top [lsort [dict keys $instances]]] {
  set all      [hold_areas $level all]
  set crossing [hold_areas $level crossing]
  set port     [hold_areas $level port]
  set cells    [total [dict get $level_area $level]]
  say "%-8s %9.1f %8d %9.1f %8d %9.1f %9.2f %8d %9.1f" $level $cells [llength $all] \
    [total $all] [llength $crossing] [total $crossing] [expr {100.0 * [total $crossing] / $cells}] \
    [llength $port] [total $port]
}

close $figures
