# ============================================================================
# flat_timing.tcl
# Flat timing of the routed slice, one mode and corner
# ============================================================================

set build   $::env(BUILD)
set results $::env(RESULTS)
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(CORNER)

source flow/platform.tcl
source flow/cb_top.cfg.tcl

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
# Each partition copy takes its own level's netlist and SPEF, read below its
# instance path, so that the top sees every register of the slice.
foreach partition $synth_blackboxes {
  read_verilog $build/$partition/final.v
}
read_verilog $build/cb_top/final.v
link_design -hier cb_top

set top_spef $build/cb_top/final.spef
if {[info exists ::env(TOP_SPEF)]} {
  set top_spef $::env(TOP_SPEF)
}
read_spef $top_spef
set channel [open $build/cb_top/final.v]
set netlist [read $channel]
close $channel
foreach partition $synth_blackboxes {
  foreach {match inst} [regexp -all -inline "\\m$partition\\s+(\\S+)\\s*\\(" $netlist] {
    read_spef -path $inst $build/$partition/final.spef
    puts "Partition $inst reads the parasitics of $partition"
  }
}

set ::clock_tree_built 1
read_sdc constraints/cb_top.sdc
source $platform_dir/setRC.tcl

# ============================================================================
# Slack
# ============================================================================
set report $results/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 > $report
report_checks -path_delay min -group_path_count 20 >> $report

with_output_to_variable setup_wns {report_worst_slack -max -digits 1}
with_output_to_variable setup_tns {report_tns -max -digits 1}
with_output_to_variable hold_wns  {report_worst_slack -min -digits 1}
with_output_to_variable hold_tns  {report_tns -min -digits 1}
puts "FLAT $mode $corner [string trim $setup_wns], [string trim $setup_tns],\
[string trim $hold_wns], [string trim $hold_tns]"

# ----------------------------------------------------------------------------
# Reset to the handshake outputs
# ----------------------------------------------------------------------------
# The fall of each handshake output after rst_n, port to port, and its slack
# against the reset bound
foreach port {ex_ready reg_ack axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready} {
  set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
  if {[llength $ends] == 0} {
    puts "RESET $mode $corner $port no timed path"
    exit 1
  }
  set end [lindex $ends 0]
  puts [format "RESET %s %s %s %.1f ps, slack %.1f ps" $mode $corner $port \
    [get_property [lindex [get_property $end points] end] arrival] [get_property $end slack]]
}

# ============================================================================
# Clock
# ============================================================================
# Tap spread is the range of rising arrivals at the H-tree's tap outputs.
# Insertion delay and skew are taken over the clock pins of every register
# in the top and in each partition copy, those behind clock gates included.
# The macros are left out, because they are clocked early on purpose, and
# so are the gates themselves.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

set figures [open $results/clock_${mode}_$corner.txt w]
set taps {}
foreach pin [get_pins htree_tap_*/Y] {
  set time [rise_arrival $pin]
  if {$time ne ""} {
    lappend taps $time
    puts $figures [format "tap %s %.1f" [get_full_name $pin] $time]
  }
}

proc is_clock_gate {inst} {
  expr {[llength [get_pins -quiet [get_full_name $inst]/GCLK]] > 0}
}

# Register clock pins behind a pin, through buffers and gates
proc gated_clock_pins {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $load instance]
    set output [get_pins -quiet [get_full_name $inst]/Y]
    if {![llength $output]} {
      set output [get_pins -quiet [get_full_name $inst]/GCLK]
    }
    if {[llength $output]} {
      lappend found {*}[gated_clock_pins $output]
    } else {
      lappend found [get_full_name $load]
    }
  }
  return $found
}

set registers {}
set unclocked 0
set gates 0
set gated {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {[string match fakeregfile* [get_property $inst ref_name]]} {
    continue
  }
  if {[is_clock_gate $inst]} {
    continue
  }
  set time [rise_arrival $pin]
  if {$time eq ""} {
    incr unclocked
  } else {
    lappend registers $time
  }
}
foreach pin [get_pins -quiet -hierarchical */GCLK] {
  incr gates
  foreach load [gated_clock_pins $pin] {
    dict set gated $load 1
  }
}

set total 0.0
foreach time $registers {
  set total [expr {$total + $time}]
}
puts $figures [format "taps %d" [llength $taps]]
puts $figures [format "registers %d" [llength $registers]]
puts $figures [format "unclocked_registers %d" $unclocked]
puts $figures [format "clock_gates %d" $gates]
puts $figures [format "gated_registers %d" [dict size $gated]]
if {[llength $taps]} {
  puts $figures [format "tap_spread_ps %.1f" \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
}
if {[llength $registers]} {
  puts $figures [format "insertion_mean_ps %.1f" [expr {$total / [llength $registers]}]]
  puts $figures [format "insertion_max_ps %.1f" [tcl::mathfunc::max {*}$registers]]
  puts $figures [format "register_skew_ps %.1f" \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
}
close $figures

report_clock_latency >> $report
