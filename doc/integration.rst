.. ============================================================================
.. integration.rst
.. Integration notes for the slice as a hard block
.. ============================================================================

=====================================
Sassolungo-CB integration notes
=====================================


1  Design
=========

Sassolungo-CB is one color render-backend slice, delivered to chip
integration as a hard block. The block is the top level ``cb_top`` with the
compression partition ``u_comp`` and the four bank partitions ``u_bank0`` to
``u_bank3`` placed inside it. The slice holds 13 two-port register-file
macros: two in each bank and five in the compression partition. A bank's
color cache has ``LINES`` = 32 lines in 16 sets of two ways, with one 128x64
data macro a way.

Every level gates its clocks with the kit's integrated clock gates (the
``ICG`` cells). The test enable of every gate is driven from ``scan_en``, so
that every flop is clocked during scan shift.

The ports, registers and their behaviour are given in *Sassolungo-CB
interface specification*. The floorplan, clocking and budgets are derived in
*Sassolungo-CB specification* (sections 3 to 8).

Each figure below names the run that gave it, as listed in *Runs of
Sassolungo-CB*. Runs up to R4 and S5 were made with ``LINES`` = 64 and
without clock gates. Where a figure changes with the present design and no
run has given it yet, the run that will give it is named instead.


2  Outline and pins
===================

2.1  Outline
------------

The outline is a landscape rectangle set by the slot grid. Row one holds
bank 0, the compression partition and bank 1. Row two holds bank 2, the
top's core slot (67.8 um wide) and bank 3, and leaves 38 um at its east end
for the keep-out. Slots are separated from each other and from the die edge
by plain channels of 11.8 um.

The width is the wider of the two rows. The height is the width divided by
1.3, and it grows if the top's own cells would fill more than 53% of the
area outside the partitions and the keep-out, or if the two rows, the
middle channel and two 12 um strips need more. Both are rounded up to the
placement site (0.054 um) and the row height (0.27 um).

The outlines of run R4 are given below. The compression partition's
layout in that run is the one of run R2.

=====================  ====================  =============
Level                  Outline (um)          Area (um2)
=====================  ====================  =============
``cb_top`` (die)       440.10 x 338.58       149,009
``cb_bank``            143.53 x 143.64       20,617
``cb_comp``            105.73 x 107.46       11,362
=====================  ====================  =============

The die area goal is at most 150,000 um2. At ``LINES`` = 32 a bank holds one
macro pair instead of two, so the bank's outline shrinks and the die with it.
The next floorplan runs of the bank and then the top give the new figures,
since the floorplan stage prints the outline of each level.

2.2  Pins
---------

Every interface has its own edge. The pins by edge are listed below, with
their span in the placed layout of run R4, measured from the south-west
corner.

=========  ==============================  =====  ========  ============================
Edge       Ports                           Pins   Layers    Span in run R4 (um)
=========  ==============================  =====  ========  ============================
north      ``ex_*``                        610    M5, M7    x = 7.7 to 418.6
north      ``clk``                         1      M5        x = 220.04, the centre
south      ``axi_*``                       698    M5, M7    x = 158.9 to 246.4
west       ``reg_*``, ``rst_n``            80     M4, M6    y = 1.1 to 154.3
west       ``scan_*``                      50     M4, M6    y = 0.8 to 176.4
east       none                                             keep-out
=========  ==============================  =====  ========  ============================

The AXI pins take 36% to 56% of the south edge, under the core slot where
the arbiter is placed. The placer sets the order of the pins within their
edge, so positions move with the outline, while sides, spans and layers
stay. Pins keep 0.4 um clear of the top's supply straps on their layer. The
supply pins are the M9 straps (section 3).

2.3  Keep-out
-------------

The GPU's thermal and process monitor sits on the east edge of the slice.
The keep-out reserved for it is given below.

===========================  ==============================================
Item                         Value
===========================  ==============================================
monitor                      30 x 30 um
halo                         4 um on every side, 38 x 38 um in all
position                     on the east edge, centre a third of the way up
blocked                      placement and routing on M1 to M7
passing over it              the top's M8 and M9 supply straps only
run R4                       x = 402.10 to 440.10 um, y = 93.86 to 131.86 um
===========================  ==============================================

No cell, tap or end cap is placed in the keep-out, and rows that cross it
end at its west side.


3  Power
========

3.1  Grid
---------

The slice has one supply (VDD and VSS), and its timing holds down to
0.63 V at the slow corner. Partitions
have rails on M1 and M2 and straps of 0.12 um at a 5.4 um pitch on M5,
which also carry their supply pins. The top's grid is listed below.

=====  ==================================  ==========  ============  ==========  ===========
Layer  Use                                 Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=====  ==================================  ==========  ============  ==========  ===========
M1     rails                               0.018                     row
M2     rails                               0.018                     row
M5     straps in the top's own area        0.120       0.072         5.4         1.5
M6     straps, crossing the partitions     0.288       0.096         10.8        2.0
M7     straps                              0.544       0.192         10.8        4.0
M8     mesh                                1.600       1.600         43.2        8.0
M9     mesh and supply pins                1.600       1.600         43.2        8.0
=====  ==================================  ==========  ============  ==========  ===========

The top's M6 straps cross the partitions' M5 supply straps and join them
with V5 cuts. Only M8 and M9 pass over the keep-out.

The chip's grid lands on the M9 straps, which are the slice's supply pins.
They run vertically over the whole height of the die, a VDD and a VSS strap
3.2 um apart (centre to centre) in every 43.2 um, starting 8.0 um from the
west edge. Run R4 has ten pairs.

3.2  Drop budget
----------------

The specification's static drop budget is 3% of the supply on every rail
(18.9 mV), counted from the M9 straps to the cells. The drops of the two
levels add, so the budget is shared between them as below.

===================  ===============  ==========================================
Level                Budget           Run S5 (layout R4)
===================  ===============  ==========================================
top                  2% (12.6 mV)     4.92% on VDD, 5.22% on VSS, open
each partition       1% (6.3 mV)      within the budget in both partitions
===================  ===============  ==========================================

The slice spends the whole 3% inside itself, so none of it is left to the
chip. The chip's grid must hold the supply at the M9 straps.

The top's drop is open. The analysis takes each partition's current in at
the middle of its M5 supply pins, and most of the drop arises in the pair
of V5 cuts and the few microns of M6 behind each pin. More supply pins a
rail in the partitions, or partition supply pins on M6 or M7, would lower
it (*Third routes and sign-off*, section 3).

The analysis takes 3.0 mW for each macro, 39 mW for the 13 macros. With
``LINES`` = 64, run S5 took 65.5 mW for a bank and 57.3 mW for the
compression partition. The whole sign-off runs of the bank and the top at
``LINES`` = 32 give the new currents and drops.


4  Clock
========

``clk`` is the only clock, with a period of 943 ps in function and 10 ns in
scan shift. Its pin is on M5 at the centre of the north edge.

The constraints take every input, ``clk`` included, as driven by
``BUFx2_ASAP7_75t_L``, so the chip's clock driver at the pin must be at
least that strong. The pin feeds the root buffer of the top's H-tree
(``BUFx24_ASAP7_75t_L``) about 4 um inside the edge. The electrical check of
the sign-off run holds the slew at the pin to the Liberty limits, and it
passed in run S5. No run has recorded the slew figure at the pin. It is
read as the transition at the ``clk`` port in the top's routed timing at
the slow corner.

The clock figures of run R4 are given below, read by the flat timing run
across the levels.

================================  ==============  ====================
Figure                            Limit           Run R4 (slow / fast)
================================  ==============  ====================
mean insertion delay to flops     at most 595 ps  524.3 ps / not read
tap-to-tap spread                 at most 20 ps   16.8 ps / 15.6 ps
register skew, whole slice        at most 100 ps  66.4 ps / 45.5 ps
================================  ==============  ====================

The port budgets of section 7 count from the mean clock arrival at the
registers, so the chip's timing of the slice's ports must include the
insertion delay.

With the clock gates, each gated group of flops has one ``ICG`` cell
between its tap and its flops. The gates add to the insertion delay and
change the skew. The next route of the top and its flat timing
(``make flat-timing``) give the new figures.


5  Reset
========

``rst_n`` is active low. It may be asserted at any time and released at any
time, since each of the three port groups has its own two-flop synchronizer.
Every other flop resets synchronously, so the clock must run during reset.
The sequence is given below, counting rising edges of ``clk``.

==============================  ===================================================
Event                           Effect
==============================  ===================================================
``rst_n`` falls                 The synchronizers clear at once. ``ex_ready``,
                                ``reg_ack`` and every AXI valid and ready fall
                                within a gate delay, and every AXI transaction
                                in progress is abandoned.
first edge                      The registered resets of the top's units and of
                                the partitions are asserted.
second edge                     The top's flops take their reset values. Each
                                partition asserts its own registered reset.
third edge                      The partitions' flops take their reset values.
``rst_n`` rises                 Nothing changes until the synchronizers release.
first edge after the rise       The first synchronizer stage is set (one edge
                                later if ``rst_n`` rises close to the edge).
second edge                     The synchronized resets release.
third edge                      The top's units leave reset.
fourth edge                     The partitions leave reset. ``ex_ready``,
                                ``axi_bready`` and ``axi_rready`` rise.
==============================  ===================================================

``rst_n`` must therefore be low for at least three rising edges of ``clk``.
Because the flops behind a clock gate reset synchronously, each gate must be
open while its level is in reset, and the three edges assume that.

A master may present a quad or a register request from the first cycle
after release. It is held until ``ex_ready`` or ``reg_ack`` takes it. The L2
port must be reset with the slice, because the slice abandons its AXI
transactions and loses its dirty lines.

In scan mode (``scan_mode`` = 1) the synchronizers are bypassed, and
``rst_n`` drives the resets directly, so the tester controls them.


6  Scan
=======

The slice has 24 scan chains, ``scan_in[23:0]`` to ``scan_out[23:0]``, on
the west edge. ``scan_mode`` is held at 1 for the whole test. ``scan_en`` is
1 during shift and 0 during capture. It also drives the test enable of every
clock gate, so every flop is clocked while ``scan_en`` is 1. Shift runs at
100 MHz.

The chains and their lengths in run R4 are listed below.

================  ====================  =========================
Top-level bits    Chains of             Flops a chain (run R4)
================  ====================  =========================
[3:0]             ``cb_top``            2,170
[7:4]             ``u_comp``            1,710
[11:8]            ``u_bank0``           3,239 to 3,240
[15:12]           ``u_bank1``           3,239 to 3,240
[19:16]           ``u_bank2``           3,239 to 3,240
[23:20]           ``u_bank3``           3,239 to 3,240
================  ====================  =========================

The longest chain sets the shift length, 3,240 clocks (32.4 us at 100 MHz)
in run R4. Run K3 shifted every chain end to end through the routed
netlists.

The kit's scan flop has an inverted output only, so a chain may invert its
data. Each level's chain report (``scan_chains.rpt`` in its build folder)
states for each chain whether its output is inverted. In run R4 three of
the bank's four chains invert.

With ``LINES`` = 32 and the clock gates the chains are stitched again. The
scan stage of the next bank and top runs gives the new lengths, and the
scan-shift check confirms them.

In shift mode the scan ports have half the shift period outside the slice
(5 ns on inputs and on outputs). In function mode they have a fifth of the
period (189 ps).


7  Port timing
==============

Every input lands on a flop and every output is driven by a flop, with two
exceptions. The handshake outputs (``ex_ready``, ``reg_ack`` and every AXI
valid and ready) pass one AND gate with their port group's synchronized
reset. The AXI ready inputs reach the load enables of their channel's
output flops.

Port delays count from the mean clock arrival at the registers, at the slow
corner in function mode, with 28 ps of setup uncertainty. Every input is
driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded with 5 fF. The
minimum delay outside the slice is 0 on every port. The budgets are given
below.

==============  ============  ==================================
Interface       Outside (ps)  Inside, less uncertainty (ps)
==============  ============  ==================================
``ex_*``        500           415
``axi_*``       380           535
``reg_*``       470           445
``scan_*``      189           726
==============  ============  ==================================

In run R4 the top's worst routed slack over all its paths, port paths
included, was +41.6 ps for setup and +41.7 ps for hold at the slow corner,
and +14.8 ps for hold at the fast corner. The worst port paths of the
slow-corner report were ``ex_quad_y[10]`` at +43.1 ps and ``reg_addr[4]`` at
+42.6 ps, and no AXI path was among the worst. The slack and timing audit
checks of run S5 passed on that layout.

Flat timing across the levels (run R4) gives the margins below.

=========  ========  ===========  ==========
Mode       Corner    Setup (ps)   Hold (ps)
=========  ========  ===========  ==========
func       slow      +4.2         +26.2
func       fast      +219.1       +9.3
shift      slow      +3,724.6     +26.2
shift      fast      +3,842.1     +9.3
=========  ========  ===========  ==========

These margins change with ``LINES`` = 32 and the clock gates. The next
routes of every level and ``make flat-timing`` give the new figures.


8  Views
========

8.1  Hand-off
-------------

The views that the flow builds are listed below. Paths are relative to the
build folder.

=============================  ==========================================  ==============
View                           File                                        Built by
=============================  ==========================================  ==============
GDS, partitions merged         ``cb_top/final.gds``                        ``make gds``
netlist of each level          ``LEVEL/final.v``                           ``make route``
parasitics of each level       ``LEVEL/final.spef``                        ``make route``
constraints, func and shift    ``constraints/cb_top.sdc`` (in the
                               repository)
partition LEF                  ``cb_bank/cb_bank.lef``,                    ``make views``
                               ``cb_comp/cb_comp.lef``
partition Liberty              ``PARTITION/PARTITION_CORNER.lib``          ``make views``
=============================  ==========================================  ==============

The flow builds no LEF or Liberty view of ``cb_top`` itself. Until it does,
the chip times the slice from the netlists and parasitics of all three
levels, as ``make flat-timing`` does.

8.2  Corners and derates
------------------------

The views and the timing runs use the corners below.

=========  ==========================  ======================================
Corner     Conditions                  Used for
=========  ==========================  ======================================
slow       SS, 0.63 V, 100 C           setup and hold in both modes
typical    TT, 0.70 V, 25 C            partition Liberty, macro timing
fast       FF, 0.77 V, 0 C             hold in both modes
=========  ==========================  ======================================

Cells and nets carry 5% OCV (early 0.95, late 1.05). The register-file
macros have a typical view only, so their cells carry a 10% derate (early
0.90, late 1.10), and every figure that rests on them is an estimate.
Clock uncertainty is 28 ps for setup and 8 ps for hold.

8.3  Known limits
-----------------

The views have the following known limits:

* A partition's Liberty model holds only the arcs between its ports and
  its port flops. The top's timing with these models leaves out every path
  inside a partition, which only the partition's own run and flat timing
  cover.
* The partition models are written without a port driver, since a model
  would otherwise count the driver of the clock port into every arc.
* The partition models see the tied ``position`` inputs of the banks as
  free inputs.
* The partition LEF describes metal only and carries no cut shapes at the
  pin edges. The top's router placed V4 cuts next to the partitions' own
  cuts there, and the DRC of run S5 found 105 V4 spacing markers along the
  pin edges of the compression partition and bank 1. The fix (the edge
  band's cuts kept in the views, and a new route of the top) is not made.
* Each view is written in a session of its own corner.


9  Status and checks
====================

The slice is not signed off. The top's whole sign-off run S5 passed 26
checks, LVS with no short among them, and failed DRC on the V4 markers of
section 8.3, with the static drop and the levels check open. The bank's run
S5 passed 23 checks, and the timing audit behind four of its constraint
checks did not finish within its time-out. The compression partition's run
S5 passed. Runs R4 and S5 predate ``LINES`` = 32 and the clock gates.

The integrator should rerun the checks below on each delivery, from the
project's root. Each run of the sign-off command on a level needs the
machine to itself, since the bank's and the top's runs each take over 40 GB
at their peak.

==================================  ============================================  ============================================
Check                               Command                                       Covers
==================================  ============================================  ============================================
sign-off of each level              ``signoff run signoff/LEVEL.toml``            function, equivalence, timing at both
                                    (``--out`` names the report folder)           corners, electrical, layout, DRC, LVS,
                                                                                  static drop, the levels below
flat timing                         ``make flat-timing``                          setup and hold across the levels in both
                                                                                  modes at both corners, tap spread,
                                                                                  insertion delay, skew
clock tree figures                  ``make check-clock-tree``                     tap spread, insertion delay and skew
                                                                                  against their limits
scan shift                          ``make check-scan``                           every chain shifted end to end through
                                                                                  the routed netlists of all levels
reset                               ``make check-reset``                          four-state simulation of the RTL and the
                                                                                  synthesized netlists, no control output
                                                                                  unknown after reset
own checks on bad inputs            ``make checks-bad``                           each own check fails on its bad input
==================================  ============================================  ============================================

The bench's reset run, which asserts ``rst_n`` in mid-cycle during traffic
and makes an access on each port in the first cycle after release, is part
of the sign-off command's bench check.
