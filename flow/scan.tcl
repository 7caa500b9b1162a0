# ============================================================================
# scan.tcl
# Replace plain flops by their scan twins
# ============================================================================

source flow/setup.tcl
load_checkpoint power

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin is created under the flop's own name, so that the register keeps
# its RTL name for the equivalence check. D, CLK and QN keep their nets, SE
# joins scan_en, and SI stays open until the chains are stitched. Flops with
# an asynchronous reset, the reset synchronizer's, have no twin and stay out.
set enable [port_net $block scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}
puts "Scan flops: $swapped"
global_connect

save_checkpoint scan
