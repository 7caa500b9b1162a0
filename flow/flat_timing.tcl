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
link_design cb_top

read_spef $build/cb_top/final.spef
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

# ============================================================================
# Clock
# ============================================================================
# Tap spread is the range of arrivals at the outputs of the H-tree's taps.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set taps {}
foreach pin [get_pins htree_tap_*/Y] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend taps $time
    puts [format "TAP %-28s %7.1f" [get_full_name $pin] $time]
  }
}
if {[llength $taps]} {
  puts [format "FLAT %s %s tap spread %.1f ps over %d taps" $mode $corner \
    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] [llength $taps]]
}

# Insertion delay and skew over every register of the hierarchy
report_clock_latency >> $report
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
