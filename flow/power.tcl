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
    if {$layer eq "M6"} {
      set m6_pair   [expr {2 * $width + $spacing}]
      set m6_pitch  $pitch
      set m6_offset $offset
    }
  }

  # ----------------------------------------------------------------------------
  # Partition centre straps
  # ----------------------------------------------------------------------------
  # The top's drop analysis takes a partition's current in at the middle of
  # each of its M5 supply pins, which all lie on the partition's centre line.
  # One more M6 pair runs along each such line, unless a regular pair
  # already passes within the clearance of it.
  lassign $centre_strap centre_width centre_spacing
  set centre_half [expr {$centre_width + $centre_spacing / 2}]
  set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box    [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set phase  [expr {fmod($centre - $m6_offset, $m6_pitch)}]
    set gap    [expr {min($phase - $m6_pair, $m6_pitch - $phase) - $centre_half}]
    if {$gap > $centre_clearance && [lsearch -real $centres $centre] < 0} {
      lappend centres $centre
    }
  }

  # A centre strap runs to the die edge, where a pin of the top on M6 would
  # short to it: the floorplan keeps pins clear of the regular pitch only.
  foreach centre $centres {
    set low  [expr {round(($centre - $centre_half - $centre_clearance) * $dbu)}]
    set high [expr {round(($centre + $centre_half + $centre_clearance) * $dbu)}]
    foreach port [[ord::get_db_block] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] < $high && [$box yMax] > $low} {
            error "pin [$port getName] lies on the M6 centre strap at y = $centre um"
          }
        }
      }
    }
    add_pdn_stripe -grid core -layer M6 -width $centre_width -spacing $centre_spacing \
      -pitch $m6_pitch -offset [expr {$centre - $centre_half}] -number_of_straps 1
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
