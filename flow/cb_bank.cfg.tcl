# ============================================================================
# cb_bank.cfg.tcl
# Bank partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_top        cb_bank
set synth_blackboxes {}
set synth_effort     medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization    0.53
set aspect_ratio   1.0
set macro_style    pairs
# Both macros of a pair bring their 210 signal pins out into the channel,
# and every wire leaves it at its south mouth. At 12 um that asked for
# 122% of the vertical tracks beside the lowest pins, so the channel is
# 18 um wide.
set pair_channel   18.0
set macro_halo     2.0
set macro_halo_x   4.0
set mouth_depth    6.0
set pocket_density 40

# Every pin faces the middle channel, which lies south of the bank in R0.
set pin_sides {
  *  bottom
}
set pin_spans      {}
set clock_side     bottom
set pin_hor_layers M4
# The banks stand mirrored in the top, and a mirrored pin lands on a track
# of the top's grid only for one vertical layer: the M3 and M5 track
# offsets cannot both be met at one position on the site grid. The bank's
# pins therefore stay on M5.
set pin_ver_layers M5
set pin_ver_layer  M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_top_layer   M5
set strap_width      0.312
set strap_spacing    0.096
set strap_pitch      5.4
set strap_offset     1.5
# The grid generator centres the first strap on the offset, so that half a
# strap lies below the span that the pins keep clear of. At 0.2 um the
# 0.312 um straps came 0.048 um from five of the compression partition's
# pins, against 0.072 um.
set strap_clearance  0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains  4
set scan_band    6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_route_layer M2
set max_route_layer M5
set place_density   0.68
set place_seed      1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set min_clock_layer  M3
set clock_max_skew   25
set clock_cluster    24

# Registers behind a clock gate are brought within gate_tolerance of the
# ungated ones, with at most gate_steps buffers behind a gate.
set gate_buffer      BUFx4_ASAP7_75t_L
set gate_tolerance   10
set gate_steps       6
set arrival_samples  64

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------
# The hold margin covers the few picoseconds by which flat timing reads
# hold inside a partition worse than the partition alone.
set setup_margin  0
set hold_margin   8
