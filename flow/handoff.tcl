# ============================================================================
# handoff.tcl
# Top-level views for chip integration, one corner a session
# ============================================================================

source flow/setup.tcl
set handoff $::env(HANDOFF)
set work    $::env(WORK)

# ----------------------------------------------------------------------------
# Routed top with its parasitics
# ----------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, so that the port budgets
# count from the mean clock arrival with extracted wires.
read_db $results/final.odb
source $platform_dir/setRC.tcl
read_spef $results/final.spef

# The view is timed without the port driver, which a timing model would
# count into every arc from the clock port.
set abstract_view 1
set clock_tree_built 1
read_sdc constraints/$level.sdc

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Clock at each partition
# ----------------------------------------------------------------------------
# Each partition copy gets its clock from one tap of the H-tree. The arrival
# is taken at the copy's clock pin.
set channel [open $work/taps_$corner.txt w]
foreach instance [get_cells -filter "ref_name =~ cb_*"] {
  set pin    [get_pins [get_full_name $instance]/clk]
  set net    [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts $channel [format "%s %s %s %s %.1f" [get_full_name $instance] \
    [get_property $instance ref_name] [get_full_name $net] \
    [get_full_name $driver] [arrival [get_full_name $pin]]]
}
close $channel

if {$corner ne "slow"} {
  exit
}

# ============================================================================
# Layout views, once
# ============================================================================
# The keep-out's routing obstructions are dropped from this session's
# database before the abstract is written, so that the monitor's area stays
# open on M1 to M7 for the chip. The database is not saved.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $handoff/$level.lef
puts [exec python3 scripts/handoff.py open-pins $handoff/$level.lef]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog $handoff/${level}_physical.v
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $handoff/$level.v
