# ============================================================================
# cb_comp.cfg.tcl
# Compression partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_top        cb_comp
set synth_blackboxes {}
set synth_effort     medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization    0.53
set aspect_ratio   1.0
set macro_style    columns
set macro_halo     2.0
set macro_halo_x   2.0

# The CMask macro heads the west column, next to the quad descriptor pins.
set west_first_master fakeregfile_64x64

# Quad descriptors enter from the export stage on the north edge. Every
# other pin faces the middle channel.
set pin_sides {
  qd*  top
  *    bottom
}
set pin_spans      {}
set clock_side     bottom
set pin_hor_layers M4
# Pins on a north or south edge alternate between M3 and M5: on M5 alone
# this partition's south edge and bank 3's north edge put 1,665 pins
# across one 12 um channel, and the top's global route was short of M5
# tracks there. The partition is placed in R0 only, so its M3 pins stay
# on the top's tracks.
set pin_ver_layers {M3 M5}
# At the layer's least area an M3 pin is 0.037 um long, and the top's router
# found no access point on 559 of them. Vertical pins are drawn as long as
# the M5 pins.
set pin_length     0.084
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
