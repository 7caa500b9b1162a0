# ============================================================================
# power.tcl
# Supply grid of one level
# ============================================================================

source flow/setup.tcl
load_checkpoint floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$macro_style eq "slots"} {
  # ----------------------------------------------------------------------------
  # Top grid
  # ----------------------------------------------------------------------------
  # Rails on M1 and M2 are fed from vertical M5 straps in the top's own
  # areas, since M6 runs parallel to the rails. M6 crosses the partitions and
  # joins their M5 supply pins. M8 and M9 form the mesh above, the only
  # layers that pass over the keep-out, and carry the supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  foreach {layer width spacing pitch offset} $top_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Vias between M6 and M7 and between M8 and M9 are drawn at a wider cut
  # pitch than the generator's, which breaks the kit's via spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid partitions -layers {M5 M6}
} else {
  # ----------------------------------------------------------------------------
  # Partition grid
  # ----------------------------------------------------------------------------
  # Rails on M1 and M2 and straps on M5, which also carry the supply pins that
  # the top joins from M6.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The register files have their supply on M4 bars across their width,
  # which the M5 straps cross.
  define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint power
