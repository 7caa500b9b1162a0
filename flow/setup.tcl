# ============================================================================
# setup.tcl
# Common session set-up for every layout stage
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS)
set corner  slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

source flow/platform.tcl
source flow/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $synth_blackboxes {
  read_lef $::env(BUILD)/$block/$block.lef
}

# One corner is loaded in a session. Placement is timed at the slow corner,
# and each view of a partition is written in a session of its own corner.
# Repair after the tree loads the slow and fast corners together, so that
# setup and hold are mended at once.
set corners $corner
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner  [lindex $corners 0]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view_corner]
  }
  foreach lib [concat [set ${view_corner}_libs] $macro_libs] {
    read_liberty {*}$corner_option $lib
  }
  foreach block $synth_blackboxes {
    read_liberty {*}$corner_option $::env(BUILD)/$block/${block}_$view_corner.lib
  }
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the SDC of a stage after it is read with
# clock_tree_built set.
set tree_stages {cts groute route final}

proc load_checkpoint {stage} {
  global results level tree_stages
  read_db $results/$stage.odb
  if {$stage in $tree_stages} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/$level.sdc
  source $::platform_dir/setRC.tcl
}

proc save_checkpoint {stage {with_def 0}} {
  global results
  write_db $results/$stage.odb
  if {$with_def} {
    write_def $results/$stage.def
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup first, then hold with the delay cells freed. Hold repair may not
# break setup, so a hold miss left behind shows in the report.
#
# Hold repair gets the LVT cells alone. Given every flavour, it chose RVT
# buffers ahead of the delay cells, and the top's tree stage took 555 um2
# of hold cells where the LVT delay cells took 301 um2 for the same slack.
proc repair_both {} {
  global setup_margin hold_margin delay_cells dont_use hold_barred
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $delay_cells
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $hold_barred
  set_dont_use $dont_use
  set_dont_use $delay_cells
}

# Late rising clock arrival at a pin, empty where no clock arrives. The
# property takes the latest over the corners loaded, which is the slow
# corner's in a session of both.
proc arrival {pin} {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc report_stage {stage} {
  global results corners
  set report $results/${stage}_timing.rpt
  close [open $report w]
  set corner_option {}
  foreach view_corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $view_corner]
    }
    puts $view_corner
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} {*}$corner_option >> $report
    report_checks -path_delay min -group_path_count 10 {*}$corner_option >> $report
    report_checks -path_delay max -format end -group_path_count 1 {*}$corner_option
    report_checks -path_delay min -format end -group_path_count 1 {*}$corner_option
  }
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  report_design_area
  report_clock_latency
  report_clock_skew
}
