..
   ==========================================================================
   second-route.rst
   Runs R2 and S3: every level routed, first flat timing
   ==========================================================================

==========================================================
Runs R2 and S3: every level routed, and first flat timing
==========================================================

1  Macro clocks (R2)
====================

A macro's two clock pins take 50 fF. In run R1 they hung on register leaf
nets, which slowed those flops' clock edges to 84.9 ps against the 60 ps
limit (run S1) and clocked the bank's macros 230 ps after its flops. The
bank's hold repair then put 7,014 buffers in front of the macro inputs, and
they filled the pockets beside the macro pairs, where detailed routing left
732 opens.

Each macro now has its own ``BUFx12`` beside its clock pins, fed from the
tree level that clocks it at least 40 ps ahead of the registers' mean. The
macros came out 45 to 72 ps early.

=========================  ==============  ==============
Bank after the tree        R1              R2
=========================  ==============  ==============
macro clock against mean   +230 ps         -45 to -72 ps
hold buffers               7,014           1,343
setup WNS, global route    -149 ps         -25.6 ps
detailed route markers     732 opens       0
=========================  ==============  ==============

2  Top floorplan (R2)
=====================

With the bank routed, the top's global route overflowed on 23,438 edges,
up to 433% near the compression partition's south edge. The arbiter stood
at the east end of row 2, so four partitions' memory request buses (333
wires each) ran along the middle channel. The core slot now stands between
banks 2 and 3, under the compression partition, with the AXI pins facing
it. That left 815 short edges, all where the placer had put the arbiter's
request registers beside their partitions' pins in the channel. A density
cap of 20% in the middle channel took the first global route to no
overflow.

Repair after global routing then added 2,062 hold buffers and 900 resized
cells, and routing them again left 119 short edges. The top therefore goes
to detailed routing from its first global route (setup -1.4 ps and hold
-7.2 ps there) and is repaired on the routed database by the new eco stage.

3  Pin access (R2)
==================

Two faults stopped the top's detailed router at the partitions' pins:

- The compression partition's M3 pins were 0.037 um long, and 559 had no
  access point. They are now drawn 0.084 um long, as the M5 pins are. The
  banks keep M5 pins only, since a mirrored bank meets the top's tracks on
  one vertical layer only.
- The partition views closed every layer over the whole partition, pins
  included, and every one of the 4,117 pins carried a spacing fault. With a
  view that keeps the layout's own shapes within 1 um of the edge, 85
  faults remained where the writer bloated wires over the pins; unbloated,
  with the obstructions drawn over each pin's own metal taken out, the top
  routed with no marker.

4  Channels and pins of the top (R2)
====================================

The track grid moves each partition to the nearest place where its pins
land on tracks. With 12 um channels the compression partition moved
0.03 um east and its west channel came to 12.03 um, so the channels are now
drawn at 11.8 um and measure 11.78 to 11.88 um. That top routed with one
marker left, an M6 ``rst_n`` pin 0.14 um from a 0.288 um supply strap; pins
now keep 0.4 um from the top's straps, and the top routed with none.

5  Results (R2)
===============

Figures at each level's final stage, read at one corner a session:

========  ===========  ===========  ===========  ================
Level     Setup slow   Hold slow    Hold fast    Route markers
========  ===========  ===========  ===========  ================
cb_bank   +14.0 ps     +26.8 ps     +9.2 ps      0
cb_comp   +24.1 ps     +26.2 ps     +8.4 ps      0
cb_top    +21.7 ps     +41.0 ps     +10.0 ps     0
========  ===========  ===========  ===========  ================

On the routed top, before its eco stage, hold was -38.5 ps on input-port
endpoints (``axi_rdata``, ``reg_wdata``) and the taps spread over 21.0 ps.
The stage inserted 796 hold buffers, put one delay buffer in front of each
of the two taps that were a whole 18 ps early, and rerouted 1,423 nets with
no marker.

Flat timing of the routed slice, with each partition copy's own
parasitics, read 67,354 registers:

=====================  ===========  ===========  ===========  ===========
Figure                 func slow    func fast    shift slow   shift fast
=====================  ===========  ===========  ===========  ===========
setup WNS              +14.0 ps     +179.9 ps    +3,645 ps    +3,803 ps
hold WNS               +26.2 ps     +9.2 ps      +26.2 ps     +9.2 ps
tap spread             16.7 ps      15.7 ps      16.7 ps      15.7 ps
mean insertion delay   532.0 ps     331.8 ps     532.0 ps     331.8 ps
register skew          51.3 ps      38.1 ps      51.3 ps      38.1 ps
=====================  ===========  ===========  ===========  ===========

The limits are 20 ps of tap spread, 595 ps of insertion delay at the slow
corner and 100 ps of skew. In the first routed top (12 um channels, taps
balanced only by the placement estimate) the taps spread over 31.0 ps: the
east leg's taps arrived first and the compression partition's, fed back
from the west bar end, last.

The own figures on the routed layouts are 11.2%, 4.3% and 3.4% SLVT cells
(bank, compression partition, top) and 1.6%, 2.3% and 9.0% of cell area in
hold buffers.

6  Sign-off runs (S2 to S4)
===========================

Run S2, the compression partition's whole run on its first R2 layout,
failed ``gatesim`` on one random start of the workload run, which read a
case file that was being regenerated at the time (2,024 records of 8,352;
the same start passes on the whole file), and ``mutants`` (22 of 30 and
13 of 20). The clock slew of run S1 passed.

Run S3 passed every check on the compression partition but ``record``,
which wants a first row in ``runs/signoff.csv``. Run S4, with
``--record``, gave SIGNOFF PASS.

The bank's run S3 failed ``mutants`` (24 of 30 over all modules) and its
keep entry for a module the bank does not hold; every other check it
finished passed. Its timing audit was still running 55 minutes in when the
machine's memory limit stopped the run, with the top's run and CI beside it.

7  Sign-off of the top (S1)
===========================

The top's first whole run, on the final layout of run R2, was also stopped
by the memory limit, while its DRC deck ran. The checks that finished:

.. code-block:: text

   PASS  lock, design, bench, size, placement, coverage, equiv, grid,
         parasitics, slack (42 of 42), corners, gatesim (20 of 20), macros,
         rtl, power, exceptions, clocks, constrained, sdc, mutants
   FAIL  structure    48 constant AXI outputs and reg_addr[1:0] not listed
   FAIL  crossings    rst_n into the reset synchronizers not listed
   FAIL  electrical   slew/func/SS: 10 pins over; worst u_bank1/scan_mode
                      0.996 ns (at most 0.32)
   FAIL  ir           drop/VDD: 5.4503 % (at most 2), 38.2 mV at u_comp
                      drop/VSS: 6.4221 % (at most 2), 45 mV at u_comp
   FAIL  lvs          u_bank1, u_bank2, u_bank3 (cb_bank) not at their
                      places in the GDS

The constant outputs are the AXI attributes that the interface fixes and the
32-byte-aligned address bits, and the register port ignores the byte offset,
as the interface specifies; both are now listed with their reason, as are
the reset crossings (the synchronizers, and the scan bypass that only shift
mode opens). A run of these two checks alone has not been made.

The mirrored banks stood one outline away in the GDS: the DEF reader leaves
a cell that LEF names as FOREIGN empty, and places it without its size. The
GDS step now moves each mirrored partition onto its outline; the cell
transforms were read back and agree with the DEF, but a run of the LVS
check alone was stopped by the memory limit too.

The scan_mode net is held by case analysis, so the flow never buffered it,
and it reaches all five partitions and the reset synchronizers. The fix is
a repair of that net with the case released, ahead of the tree's repair; it
is not yet in the flow, since the top has not been rebuilt since.

The static drop at the compression partition is 5.5% and 6.4% of the
supply against the top's 2%. The top is fed over its ten M9 pin shapes a
rail, and the partition's current reaches its M5 pins through the top's M6
straps from M9 straps 43.2 um apart; the grid needs more straps over the
partitions, or more feed points.

8  The top rebuilt (R3)
=======================

After run S1 the top was rebuilt with its ``scan_mode`` net repaired once
with the case released (14 buffers in 12 nets), and the eco stage now swaps
the driver of any net over its slew limit for the next larger buffer (two
channel nets, BUFx2 to BUFx3). A repair of the whole design at that stage
had added 788 buffers and taken setup from +26.7 to -11.2 ps, so it was
replaced by the swap. Without the case, the ``scan_mode`` pins of the
partitions are at 131 to 158 ps of slew against 320 ps.

=======================  ================  ================
Figure                   R2 (run S1)       R3
=======================  ================  ================
setup, slow              +21.7 ps          +26.6 ps
hold, slow / fast        +41.0 / +10.0 ps  +41.6 / +10.0 ps
slew misses (flow)       2                 0
tap spread, slow         16.7 ps           18.3 ps
mean insertion delay     532.0 ps          530.5 ps
register skew, slow      51.3 ps           50.6 ps
flat setup, func fast    +179.9 ps         +223.0 ps
hold-buffer area         9.0%              8.9%
=======================  ================  ================

The other flat figures are as in section 5. No sign-off run has been made on
R3: a whole run of the top needs the machine to itself, and the bank's run
S4 held it.

9  Sign-off of the bank (S4)
============================

The bank's second whole run, with the new mutant groups, was stopped by the
memory limit after 2,500 s, with CI beside it, while its timing audits ran.
Every check it finished passed but one:

.. code-block:: text

   PASS  lock, design, bench, placement, grid, coverage, macros, size,
         structure, crossings, equiv, lvs, electrical, parasitics, slack,
         corners, drc, gatesim, mutants (27 of 30, 16 of 20), routing,
         power, ir
   FAIL  rtl          156 of 13015 registers' next states differ from the RTL
                      loops: only in the RTL: the loop through
                      u_mem.queue_valid[2] and 15 more

The valid bits of the bank's fill and eviction queue are written in an
``always_comb`` at the index ``ack_ptr + k``. The simulators and synthesis
read that as intended, since the loop writes every bit, but the check's
reader keeps the unwritten bits of each step as a loop, and the registers
behind the queue then differ. The fix is a write over constant indices, the
first RTL change after the freeze; it has not been made.

10  Second sign-off run of the top (S2)
=======================================

Run S2, on the layout of run R3 with the configuration's new entries, had
the machine to itself. The checks that had ended when this record was
written all passed: lock, design, bench, placement, size, structure,
crossings, coverage, equiv, grid, parasitics, slack (42 of 42), corners,
macros, gatesim, rtl, power, exceptions, clocks, constrained, sdc and
mutants. Electrical and routing failed only on their stale pending rows, which are
now removed: no slew miss is left, and the router's checker and the trace
find no marker, open or short in the database. IR drop reads as in run S1.

LVS now finds the mirrored banks on their places, but traces 22 shorts in
the merged GDS, among them VDD to VSS and ``net3573`` to ``scan_in[4]``.
They have not yet been traced to their cause; the top's wires that run in
the 1 um band that the partition views leave open are the first suspect.
DRC, levels and record were still running when this record was written.
