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
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
foreach block $synth_blackboxes {
  read_liberty $::env(BUILD)/$block/${block}_$corner.lib
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_checkpoint {stage} {
  global results level
  read_db $results/$stage.odb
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
