# ============================================================================
# handoff_timing.tcl
# Slack across partition pins, through views or flat
# ============================================================================

set handoff $::env(HANDOFF)
set results $::env(RESULTS)
set mode    $::env(SIGNOFF_MODE)
set corner  $::env(CORNER)
set kind    $::env(KIND)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Flat timing reads every level's netlist and parasitics from the hand-off
# folder through links named as the flow names them. The view run reads the
# top's netlist, parasitics and resolved constraints with each partition
# as its LEF and Liberty.
if {$kind eq "flat"} {
  source flow/flat_timing.tcl
} else {
  source flow/platform.tcl
  source flow/cb_top.cfg.tcl

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach block $synth_blackboxes {
    read_lef $handoff/$block/$block.lef
  }
  foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
  }
  foreach block $synth_blackboxes {
    read_liberty $handoff/$block/${block}_$corner.lib
  }

  read_verilog $handoff/cb_top/cb_top.v
  link_design cb_top
  read_spef $handoff/cb_top/cb_top_$corner.spef
  read_sdc $handoff/cb_top/cb_top_$mode.sdc
}
report_parasitic_annotation

# ============================================================================
# Worst slack at each partition copy
# ============================================================================
# Paths into a copy end at its port flops in flat timing and at the view's
# checks otherwise. Paths out of it start inside it either way. Only paths
# between registers count, because the port budgets of the two runs count
# from different registers: the view run's mean arrival leaves the
# partitions' registers out.
set launch  [all_registers -clock_pins]
set capture [all_registers -data_pins]

proc worst_slack {pins delay} {
  set paths [find_timing_paths -from $::launch -through $pins -to $::capture \
    -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set channel [open $results/slack_${kind}_${mode}_$corner.txt w]
foreach instance [get_cells -filter "ref_name =~ cb_*"] {
  set name [get_full_name $instance]
  foreach direction {input output} {
    # The clock pin is left out, since paths launched in a view pass it.
    set pins [get_pins $name/* -filter "direction == $direction && name != clk"]
    foreach delay {max min} {
      puts $channel "$name $direction $delay [worst_slack $pins $delay]"
    }
  }
}
close $channel

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts "SLACK $kind $mode $corner [string trim $setup], [string trim $hold]"
