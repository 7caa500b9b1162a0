# ============================================================================
# cb_top.cfg.tcl
# Top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_top        cb_top
set synth_blackboxes {cb_bank cb_comp}
set synth_effort     medium

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization    0.53
set aspect_ratio   1.3
set macro_style    slots
# The channels are drawn at 11.8 um, since the track grid moves each
# partition to the nearest place where its pins land on tracks: at 12 um
# the compression partition moved 0.03 um east, and its west channel came
# to 12.03 um against the limit of 12 um.
set channel        11.8
set strip_height   12.0
# The core slot sits between banks 2 and 3, under the compression
# partition, so that the five memory request buses reach the arbiter from
# both sides. With the core at the east end, four of them ran along the
# middle channel, and global routing asked for up to 433% of its tracks.
# The width brings row two with the keep-out to row one's width.
set core_slot_width 67.8
set macro_halo     1.0
set macro_halo_x   1.0
set channel_density 20

# Partitions by row, west to east. Every bank's pins face the middle channel.
set slots {
  u_bank0 1 R0
  u_comp  1 R0
  u_bank1 1 MY
  u_bank2 2 MX
  core    2 -
  u_bank3 2 R180
}

set keepout_size   30.0
set keepout_halo   4.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

set pin_sides {
  ex_*    top
  axi_*   bottom
  reg_*   left
  scan_*  left
  rst_n   left
}
# The AXI pins sit under the core slot, where the arbiter is placed.
set pin_spans {
  axi_*   {0.36 0.56}
}
set clock_side     top
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_ver_layer  M5
# Pins keep further from the top's wide straps than from a partition's,
# since an M6 pin 0.14 um from a 0.288 um strap broke the wide-metal
# spacing.
set strap_clearance 0.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_top_layer M9

# M8 carries no signal, so its straps stand at the pitch of the partitions'
# supply pins.
# layer  width  spacing  pitch  offset
set top_straps {
  M5     0.120  0.072    5.4    1.5
  M6     0.288  0.096    10.8   2.0
  M7     0.544  0.192    10.8   4.0
  M8     1.600  1.000    5.4    1.0
  M9     1.600  1.600    43.2   8.0
}

# width  spacing of the M6 pair on each partition's centre line
set centre_strap     {0.288 0.096}
set centre_clearance 0.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions stitch their own chains.
set scan_chains  4
set scan_band    10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_route_layer M2
set max_route_layer M7
set place_density   0.60
set place_seed      1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk, bar and legs are routed on M6 and M7 over the partitions. The
# top's register clusters get local trees below their taps.
set min_clock_layer  M6
set htree_buffer     BUFx24_ASAP7_75t_L
set tap_buffer       BUFx12_ASAP7_75t_L
set root_drop        4.0
set tap_clearance    2.5
set clock_max_skew   25
set clock_cluster    24

# A tap whose output arrives more than tap_tolerance before the latest
# tap's gets delay buffers in front of it, one a round at the tree stage.
# The repair stage times chains of up to tap_chain_limit buffers on the
# extracted wires, the last of each chain one of tap_trim_buffers, whose
# delays at the slow corner lie about 3 ps apart.
set tap_delay_buffer BUFx4_ASAP7_75t_L
set tap_tolerance    8
set tap_rounds       4
set tap_chain_limit  4
set tap_trim_buffers {
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
}

# A tap's load is padded in steps of one buffer, of about 25 ps each at the
# slow corner, until its registers arrive within the tolerance of the
# latest ones.
set pad_buffer       BUFx4_ASAP7_75t_L
set pad_step         25
set pad_limit        12
set pad_tolerance    10
set arrival_samples  64

# Registers behind a clock gate are brought within gate_tolerance of the
# ungated ones, with at most gate_steps buffers behind a gate.
set gate_buffer      BUFx4_ASAP7_75t_L
set gate_tolerance   10
set gate_steps       6

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------
set setup_margin  0
set hold_margin   8

# At the top, repair after global routing added about 2,000 hold buffers
# and 900 resized cells to a route that had no overflow, and routing them
# again left 119 gcell edges short in the middle channel. The top goes to
# detailed routing from its first global route, and the few misses left
# there are repaired on the routed database.
set groute_repair 0
set eco_slew_repair 1
set eco_slew_buffer BUFx4_ASAP7_75t_L
set eco_slew_rounds 3

