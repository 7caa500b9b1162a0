..
   ==========================================================================
   top-timing.rst
   Runs P2 and P5: timing and size of the top's own logic
   ==========================================================================

=========================================
Runs P2 and P5: top timing and size
=========================================

1  Failing paths
================

Run P2 left the top's own logic at -938 ps after placement, worst on
``u_regs.addr_in`` to ``packed_clear`` (the clear-colour pack behind the
register address decode), with the AXI arbiter's grant, message select and
slot loads failing too. Synthesis counted 38,499 cells, above the 30,000
that the size check allows for a planned 20,000.

The paths were long because of wires more than logic depth. The top's
cells do not fit the core slot, so they spread through the channels
between the partitions: the target registers along the west strip near
the register pins, the export flops along the whole north edge, each
request entry beside its partition's pins and the arbiter in the
south-east. Combinational paths between these clusters failed.

2  Changes
==========

The register block stores only the 295 implemented bits a target (synthesis
had kept all 4,096 because it keeps constant registers), reads through a
three-stage pipeline that the clear-colour pack shares, and registers
everything that arrives from the export stage and the arbiter. The arbiter
keeps one request entry a requester, so the request queue depth went from
2 to 1, grants from registered state through a one-hot select copied per
slice, and has no spare output entries. The sixteen converters share one
rounding for the clamped and plain paths (proved equal to the former
module and checked on 4 million random values).

3  Result
=========

=====================  ==========  ==========
Figure                 P2          P5
=====================  ==========  ==========
WNS (ps)               -938        -181
TNS (ns)               -622        -1.5
Failing endpoints      many        34
Cells                  38,499      25,764
Registers              11,733      8,613
=====================  ==========  ==========

Register accesses take two more clocks, and a requester sends a message
about every five clocks. The sustained rate stays at 1000 quads per kcycle
and the latency limits hold (22 and 9 cycles at most).

4  Still failing
================

The W output register (-181 ps on 9 endpoints, its load enable spread
over the W pins), the request entry enables (-148 ps), ``axi_rready`` and
``axi_bready`` from the reset synchronizer at the west edge (-109 ps), the
read gather (-99 ps) and the export skid (-63 ps).

Run P7 gave each port group (export, register, memory) its own reset
synchronizer, so that ``axi_rready`` and ``axi_bready`` no longer wait for a
reset made at the west edge (-109 ps to +103 ps), let an empty AXI channel
register take its input every clock (which also made ``axi_wlast`` known
from reset, a fault that the four-state reset check had found), and
gathered the register read in two groups of four targets.

=====================  ==========
Figure                 P7
=====================  ==========
WNS (ps)               -132
TNS (ns)               -1.0
Failing endpoints      16
Cells                  25,983
=====================  ==========

The worst path is the arbiter's select into the W output register
(``u_axi_arb.select`` to ``u_w_slot.out_data``), where two weak cells drive
about 25 fF of wire each. The placement stage ran no timing repair in these
runs, so weak cells were left on long wires; the top's timing stays open.
