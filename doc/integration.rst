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
Sassolungo-CB*. The partitions are the layouts of run R10. The top is that
of run R11, which is the top of run R10 with seven slew buffers added on
its routed database, so its outline, pins, placement and clock tree are
those of run R10. Both are built from commit 5dd39f4.


2  Outline and pins
===================

2.1  Outline
------------

The outline is a landscape rectangle set by the slot grid. Row one holds
bank 0, the compression partition and bank 1. Row two holds bank 2, the
top's core slot (67.8 um wide) and bank 3, and leaves 38 um at its east end
for the keep-out. Within a row the slots are separated from each other and
from the west edge by plain channels drawn at 11.8 um, which measure 11.74
to 11.84 um in run R10 once the partitions are moved onto the track grid.
The middle channel between the rows is 11.61 um high.

The width is that of the wider row, which is row two. The height is the
width divided by 1.3, and it grows if the top's own cells would fill more
than 53% of the area outside the partitions and the keep-out, or if the two
rows, the middle channel and two 12 um strips need more. Both are rounded up
to the placement site (0.054 um) and the row height (0.27 um). On the
present outline neither condition applies, since the rows, the middle
channel and the strips take 277.2 um of the 303.48 um height.

The outlines of the present layouts are given below.

=====================  ====================  =============  =====
Level                  Outline (um)          Area (um2)     Run
=====================  ====================  =============  =====
``cb_top`` (die)       394.31 x 303.48       119,665        R10
``cb_bank``            120.64 x 120.69       14,560         R10
``cb_comp``            86.67 x 107.46        9,314          R10
=====================  ====================  =============  =====

The die area stays within the goal of 150,000 um2. The partitions are
placed as listed below, each position being the south-west corner of the
instance's outline in the top's DEF of run R10.

===========  ===========  ==========  ==========
Instance     Orientation  x (um)      y (um)
===========  ===========  ==========  ==========
``u_bank0``  R0           11.81       157.41
``u_comp``   R0           144.29      157.41
``u_bank1``  MY           242.70      157.41
``u_bank2``  MX           11.81       25.11
``u_bank3``  R180         223.84      25.11
===========  ===========  ==========  ==========

2.2  Pins
---------

Every interface has its own edge. The pins by edge are listed below, with
their span in the routed top of run R10, measured from the south-west corner.

=========  ==============================  =====  ========  ============================
Edge       Ports                           Pins   Layers    Span in run R10 (um)
=========  ==============================  =====  ========  ============================
north      ``ex_*``                        610    M5, M7    x = 107.8 to 259.2
north      ``clk``                         1      M5        x = 197.15, the centre
south      ``axi_*``                       698    M5, M7    x = 142.7 to 219.6
west       ``reg_*``, ``rst_n``            80     M4, M6    y = 122.0 to 302.7
west       ``scan_*``                      50     M4, M6    y = 0.8 to 158.1
east       none                                             keep-out
=========  ==============================  =====  ========  ============================

The flow holds the AXI pins to 36% to 56% of the south edge, under the core
slot where the arbiter is placed. The placer sets the order and the spread
of the pins within their edge (within that span for the AXI pins), so
positions and spans move with each placement of the top, while sides and
layers stay. Pins keep 0.4 um clear of the top's supply straps on their
layer. The supply pins are the M9 straps (section 3).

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
run R10                      x = 356.31 to 394.31 um, y = 82.16 to 120.16 um
===========================  ==============================================

No cell, tap or end cap is placed in the keep-out, and rows that cross it
end at its west side.


3  Power
========

3.1  Grid
---------

The slice has one supply (VDD and VSS), and its timing holds down to
0.63 V at the slow corner. The grid of both levels is listed below. Every
strap is drawn as a VSS and VDD pair, and the pitch is that of one rail.

=========  =====  ===================================  ==========  ============  ==========  ===========
Level      Layer  Use                                  Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=========  =====  ===================================  ==========  ============  ==========  ===========
partition  M1-M2  rails                                0.018                     row
partition  M5     straps and supply pins               0.312       0.096         5.4         1.5
top        M1-M2  rails                                0.018                     row
top        M5     straps in the top's own area         0.120       0.072         5.4         1.5
top        M6     straps, crossing the partitions      0.288       0.096         10.8        2.0
top        M6     pair on a partition's centre line    0.288       0.096         one pair
top        M7     straps                               0.544       0.192         10.8        4.0
top        M8     mesh                                 1.600       1.000         5.4         1.0
top        M9     mesh and supply pins                 1.600       1.600         43.2        8.0
=========  =====  ===================================  ==========  ============  ==========  ===========

The top's M6 straps cross the partitions' M5 supply straps and join them
with V5 cuts at every crossing. The top's drop analysis takes a
partition's current in at the middle of its straps, which lie on the
partition's centre line, so one more M6 pair runs along that line unless a
regular pair already passes close to it (*Sassolungo-CB specification*,
section 8.3). Run R10 has two such pairs, on the centre line of banks 2 and 3
and on that of the compression partition. Only M8 and M9 pass over the
keep-out.

The chip's grid lands on the M9 straps, which are the slice's supply pins.
They run vertically over the whole height of the die, a VSS and a VDD strap
3.2 um apart (centre to centre) in every 43.2 um, with the first VSS strap
centred 8.0 um from the west edge. Run R10 has nine pairs. The top's DEF
also lists the ends of the horizontal M1, M2, M6 and M8 supply shapes at
the west and east edges as pin shapes, each at most 0.04 um wide. They are
the edges of the grid's own straps and are not meant as supply entries.

3.2  Drop budget
----------------

The specification's static drop budget is 3% of the supply on every rail,
counted from the M9 straps to the cells and analysed at the typical
corner's 0.7 V (21 mV). The drops of the two levels add, so the budget is
shared between them. The shares of *Sassolungo-CB specification*, section
8.1, and the drops that the sign-off command measured in run S11 are given
below.

===================  ===============  ==============================================
Level                Budget           Measured, VDD / VSS (run S11)
===================  ===============  ==============================================
top                  2% (14 mV)       1.50% / 1.56%, both worst at ``u_comp``
``cb_bank``          1% (7 mV)        0.62% / 0.70%, the latter at a data macro's
                                      clock buffer
``cb_comp``          1% (7 mV)        0.79% / 0.76%, at the CMask macro
===================  ===============  ==============================================

The shares add up to the whole 3%, so the budget leaves none of it to the
chip. The measured drops leave a margin: on each rail the top's worst drop
and the worse partition's add up to a bound of 1.50% + 0.79% = 2.29% on
VDD and 1.56% + 0.76% = 2.32% on VSS, so at least 0.68% of the supply,
4.8 mV at 0.7 V, is not spent inside the slice. The analysis is static,
with ideal supplies at the pin shapes (nine of each rail on M9 at the top,
on M5 in a partition).

The top's check counts each partition at the power of its own whole
sign-off run. The register files have a typical-only model, so every
figure of this section is an estimate. The power of run S11, at the
typical corner on the workload run, is given below.

=============================  ==========
Level                          Power (mW)
=============================  ==========
``cb_bank``, each copy         33.13
``cb_comp``                    50.85
slice, with four bank copies   198.0
=============================  ==========

The top's own cells take the rest, about 14.7 mW (198.0 less four banks
and the compression partition).


4  Clock
========

``clk`` is the only clock, with a period of 943 ps in function and 10 ns in
scan shift. Its pin is on M5 at the centre of the north edge.

The constraints take every input, ``clk`` included, as driven by
``BUFx2_ASAP7_75t_L``, so the chip's clock driver at the pin must be at
least that strong. The pin feeds the root buffer of the top's H-tree
(``BUFx24_ASAP7_75t_L``) 4 um inside the edge. The tree and its balance are
described in *Sassolungo-CB clocking note*, section 1.

The clock figures of run R11 are given below. They are read in the
``func`` mode by the flat timing across the levels (``make flat-timing``),
and the ``shift`` mode gives the same figures. The limits apply at the slow
corner.

=============================================  ==============  ==========  ==========
Figure                                         Limit           Slow (ps)   Fast (ps)
=============================================  ==============  ==========  ==========
mean insertion delay, 59,670 registers         at most 595 ps  559.0       346.1
latest register                                                602.6       366.0
tap-to-tap spread                              at most 20 ps   14.6        9.5
register skew, whole slice                     at most 100 ps  71.1        35.8
=============================================  ==============  ==========  ==========

The load at the ``clk`` pin is the root buffer's input and its wire,
2.7 fF at the slow corner and 3.2 fF at the fast corner in run R11, and
the slew at the pin is 21.1 ps at the slow corner and 11.5 ps at the fast
corner (*Sassolungo-CB clocking note*, section 9). The electrical check of
the sign-off command holds the slew at the pin to the Liberty limits, and
it passed in run S11 (section 9).

The port budgets of section 7 count from the mean clock arrival at the
registers, so the chip's timing of the slice's ports must include the mean
insertion delay.

Of the 59,670 registers, 35,106 are clocked through the 971 clock gates
(163 in the top, 162 in each bank and 160 in the compression partition).
In run R11 the gates add at most 9.3 ps to the mean insertion delay of
their registers, and a gate's clock pin is clocked 66 to 77 ps ahead of its
registers at the slow corner (*Sassolungo-CB clocking note*, section 8).

The taps are balanced on the extracted wires of the routed top at both
corners. Any change to the top's routing or cells near the tree must be
followed by the repair stage's tap measurement, and the tap spread must
stay at most 20 ps at both corners.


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
                                within 440.4 ps at the slow corner, and every
                                AXI transaction in progress is abandoned.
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
The configuration words are the only gated registers with a reset, and a
reset opens their gates, so they load their reset values on the same edges
(*Sassolungo-CB specification*, section 4.1).

The constraints hold the whole path from ``rst_n`` to each handshake
output, together with the neighbour's budget on that port (section 7), to
one period, and the path from ``rst_n`` to the synchronizers' asynchronous
pins to 0.4 of the period (377 ps). The latest arrival after ``rst_n``
falls in each group is given below, from the flat timing of runs R10 and
R11 in the ``func`` mode. The limit of an output is the period less the
neighbour's budget.

=====================================  ==========  ==========  ==========
Path from ``rst_n`` to                 Limit (ps)  Slow (ps)   Fast (ps)
=====================================  ==========  ==========  ==========
synchronizers' asynchronous pins       377         103.0       64.7
``ex_ready``                           443         301.4       178.5
``reg_ack``                            473         377.4       225.9
AXI valid and ready (five outputs)     563         440.4       239.3
=====================================  ==========  ==========  ==========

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

The chains and their lengths are listed below, from each level's chain
report (``scan_chains.rpt`` in its build folder).

================  ====================  ====================  =====
Top-level bits    Chains of             Flops a chain         Run
================  ====================  ====================  =====
[3:0]             ``cb_top``            2,170                 R10
[7:4]             ``u_comp``            1,647                 R10
[11:8]            ``u_bank0``           2,774 to 2,775        R10
[15:12]           ``u_bank1``           2,774 to 2,775        R10
[19:16]           ``u_bank2``           2,774 to 2,775        R10
[23:20]           ``u_bank3``           2,774 to 2,775        R10
================  ====================  ====================  =====

The chains hold every flop of the slice except the six flops of the top's
reset synchronizers. The longest chain sets the shift length, 2,775 clocks
(27.75 us at 100 MHz). The top's chains are reordered at the tree stage,
cluster by cluster and gate by gate, and keep their flops, their ends and
so their lengths (*Runs R5 to R8: the top's hold cells*, section 2).

The kit's scan flop has an inverted output only, so a chain of odd length
inverts its data. Each level's chain report states for each chain whether
its output is inverted. Three of the bank's four chains (those of 2,775
flops) and all four chains of the compression partition (1,647 flops)
invert, and no chain of the top does.

The scan-shift check (``make check-scan``) shifts every chain end to end
through the routed netlists, and then asserts the window for changes of
``scan_en`` that *Sassolungo-CB specification*, section 5, gives. The
tester must keep to that window. Run S11 passed the check on the netlists
of runs R10 and R11, each partition alone and the 24 chains through the
top.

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

The top's worst routed slack in run R11 over all its paths, port paths
included, is given below. It is read in the router's final timing of each
corner, in the ``func`` mode, with the partitions' Liberty models.

=====  ======  ==========  ============================================================
Check  Corner  Slack (ps)  Worst path
=====  ======  ==========  ============================================================
setup  slow    +36.9       ``u_export.e0_color[397]`` to
                           ``u_export.src_color[197]``
hold   slow    +25.4       port ``reg_wdata[15]`` to ``u_regs.wdata_in[15]``
hold   fast    +13.9       port ``ex_target[2]`` to ``u_export.e0_target[2]``
=====  ======  ==========  ============================================================

The worst setup path runs inside the export stage, through the FP32 to
FP16 conversion of one color channel. Input ports hold the smallest hold
margins, the register port's write data at the slow corner and
``ex_target`` at the fast corner. Apart from the reset paths of section 5,
no path from or to an AXI port is among the ten worst of either corner.
Of the top's 6,326 hold cells, 3,634 stand behind input ports, because an
input is timed from the register nearest the mean clock arrival without
reconvergence credit (*Runs R5 to R8: the top's hold cells*, section 4).
The sign-off command's slack and electrical checks passed on the top in run
S11, with +45.2 ps of setup slack and +15.1 ps of hold slack over its
corners and modes.

Flat timing across the levels of runs R10 and R11 (``make flat-timing``,
each partition copy with its own parasitics) gives the margins below.

=========  ========  ===========  ==========
Mode       Corner    Setup (ps)   Hold (ps)
=========  ========  ===========  ==========
func       slow      +15.6        +23.1
func       fast      +220.3       +5.5
shift      slow      +2,852.6     +23.1
shift      fast      +3,873.9     +5.5
=========  ========  ===========  ==========

The worst setup path lies inside a bank's blend pipe. The worst hold path
at both corners is a scan link inside a bank, from the memory request
register ``u_mem.mem_req[319]`` to a bit of a fill buffer.


8  Views
========

8.1  Hand-off
-------------

``make handoff`` writes every view for chip integration into one folder,
``build/handoff``, with a subfolder a level. The views are listed below.

==============================  ============================================  ========================
View                            File                                          Levels
==============================  ============================================  ========================
GDS, partitions merged          ``cb_top/cb_top.gds``                         top
abstract                        ``LEVEL/LEVEL.lef``                           every level
netlist                         ``LEVEL/LEVEL.v``                             every level
netlist with physical cells     ``cb_top/cb_top_physical.v``                  top
parasitics                      ``LEVEL/LEVEL_CORNER.spef``                   every level
timing model                    ``LEVEL/LEVEL_CORNER.lib``                    every level
constraints, resolved           ``LEVEL/LEVEL_MODE.sdc`` (``func``,           every level
                                ``shift``)
port budgets and clock          ``PARTITION/PARTITION_budget.txt``            partitions
manifest                        ``manifest.txt``                              all files
read-back report                ``readback.txt``                              all views
==============================  ============================================  ========================

Each partition's budget file gives its port budgets by port group in both
modes and the clock arrival at each copy's clock pin at every corner. The
manifest gives each file's size, checksum, commit and run.

The views are read back before the manifest is written. Every abstract's
pins are compared with the merged GDS, the hand-off netlists and
parasitics are timed flat, and the top is timed again with the partitions'
abstracts and timing models, on the paths between registers through each
copy's pins. A partition view that shows more than 2 ps more slack than
the flat run fails the target, as does a pin that does not match. The
top's own timing model is not read back. ``make handoff-bad`` moves one pin of the bank's
abstract and makes the compression partition's slow model 50 ps
optimistic, and each must fail the read-back. Both targets ran in run X5,
on a clean checkout of commit a46b733 whose rebuild gave the layouts of
runs R10 and R11 byte for byte: the read-back passed on 35 files, every
partition view within 1.5 ps of flat timing, and both bad views failed it
(*Runs R9, R10 and S11: tile index, reset bound, start utilization*,
section 5).

8.2  Corners and derates
------------------------

The views and the timing runs use the corners below.

=========  ==========================  ======================================
Corner     Conditions                  Used for
=========  ==========================  ======================================
slow       SS, 0.63 V, 100 C           setup and hold in both modes
typical    TT, 0.70 V, 25 C            macro timing, static drop
fast       FF, 0.77 V, 0 C             hold in both modes
=========  ==========================  ======================================

Timing models and parasitics files are written for all three corners.
Cells and nets carry 5% OCV (early 0.95, late 1.05). The register-file
macros have a typical view only, so they carry a 10% derate (early 0.90,
late 1.10), and every figure that rests on them is an estimate. Clock
uncertainty is 28 ps for setup and 8 ps for hold.

8.3  Known limits
-----------------

The views have the following known limits:

* A level's timing model holds only the arcs between its ports and its
  port flops. Timing with these models leaves out every path inside the
  level, which only the level's own run and flat timing cover.
* The timing models are written without a port driver, since a model
  would otherwise count the driver of the clock port into every arc.
* The partition models see the tied ``position`` inputs of the banks as
  free inputs.
* A level's three parasitics files are copies of its one extraction,
  because one set of RC rules serves every corner.
* Within 1 um of its edge a partition's abstract keeps the layout's own
  shapes and lists every via cut there as an obstruction. Without the
  cuts, the DRC of run S5 found 105 V4 spacing markers where the top's
  cuts met the partitions' pins. With them, the top's DRC in run S11
  (layout R11) found no judged marker in the 248 windows that it sampled.
* The top's abstract leaves the keep-out open on M1 to M7 for the
  monitor.
* Each timing model is written in a session of its own corner.


9  Status and checks
====================

Every level is signed off. Run S11, ``make signoff`` with ``--record`` on
the layouts of runs R10 and R11, said SIGNOFF PASS on each level and wrote
their figures to ``runs/signoff.csv``. Run S12, ``make signoff`` from a
clean checkout of commit d12e7d9, said SIGNOFF PASS on each level again
with every recorded figure equal. The own checks of both runs passed, the
scan-shift, reset, constraint, figures and clock-tree checks among them,
and each failed on its bad input. Their verdicts, figures and excerpts are
given in *Runs R9, R10 and S11: tile index, reset bound, start
utilization*; flat timing closes in both modes at every corner (section
7). The DRC deck ran on 248 of the top's 1,240 windows, as the sign-off
command samples them. Release 1.0 (tag ``v1.0``, run S10) was built from
earlier RTL and layouts.

The integrator should rerun the checks below on each delivery, from the
project's root. Each run of the sign-off command on a level needs the
machine to itself. The top's run S6 took 14 GB in its main process, and
the bank's timing audit took 2,356 s in run S11.

==================================  ============================================  ============================================
Check                               Command                                       Covers
==================================  ============================================  ============================================
sign-off of each level              ``signoff run signoff/LEVEL.toml``            function, equivalence, timing at both
                                    (``--out`` names the report folder)           corners, electrical, layout, DRC, LVS,
                                                                                  static drop, the levels below
flat timing                         ``make flat-timing``                          setup and hold across the levels in both
                                                                                  modes at three corners, tap spread,
                                                                                  insertion delay, skew, the reset's fall
                                                                                  at each handshake output
clock tree figures                  ``make check-clock-tree``                     tap spread, insertion delay and skew
                                                                                  against their limits
scan shift                          ``make check-scan``                           every chain shifted end to end through
                                                                                  the routed netlists of all levels
reset                               ``make check-reset``                          four-state simulation of the RTL and the
                                                                                  synthesized netlists, no control output
                                                                                  unknown after reset
hand-off views                      ``make handoff``                              the views of section 8.1, read back
                                                                                  against the GDS and flat timing
own checks on bad inputs            ``make checks-bad``, ``make handoff-bad``     each own check fails on its bad input
==================================  ============================================  ============================================

The bench's reset run, which asserts ``rst_n`` in mid-cycle during traffic
and makes an access on each port in the first cycle after release, is part
of the sign-off command's bench check.
