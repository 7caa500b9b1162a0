# ============================================================================
# platform.tcl
# ASAP7 libraries, layers and cells for every level
# ============================================================================

# ----------------------------------------------------------------------------
# Kit location
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeregfile_128x64.lef \
  $lef_dir/fakeregfile_64x64.lef]

# The register files have no layout, and their GDS cells stay empty.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fakeregfile_.*}
set klayout_tech $platform_dir/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# LVT is the main flavour and comes first, so that flops, tie cells and clock
# buffers are taken from it. The cell libraries are in ps and fF, the macro
# views in ns and pF, so the macros are read last.
set flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc corner_libs {corner} {
  global lib_dir flavours vt_names
  set files {}
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set slow_libs    [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs    [corner_libs FF]
set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches are
# placed by the flow or the RTL only. The fractional-drive cells are barred
# for pin access, as the kit's reference flow does.
set dont_use {
  DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set port_driver BUFx2_ASAP7_75t_L

# Each threshold flavour has its own implant, so every gap is filled with
# cells of the flavour beside it.
set filler_cells {}
foreach flavour {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${base}_ASAP7_75t_$flavour
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every plain flop that synthesis may give has a scan twin of the same drive
# and flavour. Both store the data inverted at QN.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_masters {}
foreach twin [dict values $scan_twins] {
  foreach flavour {L R SL} {
    lappend scan_masters ${twin}_ASAP7_75t_$flavour
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set row_height 0.270
set strap_clearance 0.2
set pin_track_inset 0.009
set site_width 0.054
set layer_pitch {
  M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048
  M6 0.064 M7 0.064 M8 0.080 M9 0.080
}

# ----------------------------------------------------------------------------
# Clock tree and hold cells
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, the partitions' highest layer, whose
# resistance is well under the platform's average. The delay cells are
# barred with the fractional drives above and freed for hold repair alone.
set clock_wire_layer  M5
set clock_buffers     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L

# A macro's own clock buffer, and how far ahead of the registers' mean it
# is clocked at the slow corner. The macros' 50 ps hold is the same at
# every corner, while a register's clock-to-output at the fast corner is
# about 30 ps; 40 ps at the slow corner is about 24 ps at the fast one,
# which covers the difference with the wire in between. A macro's two
# clock pins take 50 fF, which a BUFx12 drives in about 40 ps.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead   40.0
set delay_cells {
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}
set hold_barred {*_ASAP7_75t_R *_ASAP7_75t_SL}
