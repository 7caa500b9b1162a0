# ============================================================================
# read_layout.tcl
# Kit views and one level's DEF, read-only
# ============================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Partition abstracts, for a top-level DEF
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Physical-only cells carry no function and count in no figure.
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}
