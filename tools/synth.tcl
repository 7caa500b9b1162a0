# ============================================================================
# synth.tcl
# Synthesis of one level of the slice
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUTDIR THREADS

lassign $argv level out_dir threads

source flow/platform.tcl
source flow/$level.cfg.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty {*}$slow_libs {*}$macro_libs

# The list bars synthesis from building clock gates of its own. The gates
# that the RTL places through cb_clock_gate stay as placed, and OUT-012
# counts them; one whose registers nothing reads goes with them.
set_dont_use -quiet $dont_use

# Each constant output gets a tie cell of its own, so that the scan stitch
# can take the one on a scan output away alone.
set_tie_cells -high $tie_high -low $tie_low -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that the equivalence check
# and sign-off's register checks can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The macros come from Liberty as black boxes, and a level above a
# partition keeps that partition as an instance of its own.
set rtl_files [concat rtl/cb_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/cb_pkg.sv]]

set options [list -top $synth_top -include rtl]
foreach block $synth_blackboxes {
  lappend options -blackbox $block
}
read_rtl {*}$options {*}$rtl_files
link_design $synth_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $synth_effort -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area      > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns              >> $out_dir/synth_timing.rpt
report_tns              >> $out_dir/synth_timing.rpt
