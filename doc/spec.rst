.. ============================================================================
.. spec.rst
.. Specification of the color render-backend slice
.. ============================================================================

===========================
Sassolungo-CB specification
===========================


1  Design
=========

Sassolungo-CB is one color render-backend slice of a graphics processor that
carries sixteen of them. It is built in ASAP7 for a 943 ps clock (1.06 GHz).
The slice accepts one quad a clock from the shader export bus, keeps MSAA and
EQAA color surfaces in the lossless fragment compression of *Color and Depth
Compression* (sections Color compression, Color compression scheme and
Enhanced quality anti-aliasing (EQAA)), blends in FP16 and writes RGBA8 UNORM,
RGBA8 sRGB and RGBA16F render targets through one 256-bit AXI4 port to the L2
slice. Eight render-target slots are configured through a request/acknowledge
register port. A surface has 2, 4, 8 or 16 samples a pixel and stores 2, 4 or
8 fragments, never more fragments than samples. A surface with fewer
fragments than samples is an EQAA surface, and 16 samples are used only that
way.

The slice is built as a top level and two kinds of hardened partition, which
the following table lists. The planned cell counts are those that synthesis
measured at ``LINES`` = 32 with clock gates (section 3.8), since every level
came out far above its first estimate, which the table keeps beside them.

========  ==========================  ======  ==========  ===========  ============================================
Module    Instance                    Placed  Estimate    Planned      Contents
========  ==========================  ======  ==========  ===========  ============================================
cb_top    top level                   1       10,000      18,386       export stage, register block, AXI arbiter,
                                                                       reset synchronizer
cb_comp   ``u_comp``                  1       19,000      26,302       CMask and FMask caches, fragment allocator,
                                                                       operation sequencer, fast clear and eliminate
cb_bank   ``u_bank0`` to ``u_bank3``  4       25,000      47,887 each  color cache, blend pipe, scoreboard,
                                                                       memory requester
========  ==========================  ======  ==========  ===========  ============================================

The slice has 236,236 synthesized cells, of which 92,575 are unique, and 13
macros, against the first estimate of 129,000 cells and 21 macros. The top
instantiates the partitions without parameter overrides. Bank k serves quad
position k (pixel k of every 2x2 quad) and takes k from its strap input
``position``.

The sizing parameter ``LINES`` is the number of color-cache lines in a bank
(``CB_LINES`` in the package). After trial synthesis it may be moved in
steps of 16 between 32 and 96, to whichever value brings a bank nearest
25,000 cells. A bank has ``LINES/16`` data macros, so 2 to 6. Trial
synthesis put every setting above 25,000 cells, so ``LINES`` is 32: a bank
has two data macros in one mirrored pair, and the slice has 13 macros in
place of the 21 of the first estimate (section 3.8).

Ports, registers, commands and the arithmetic are specified in the
*Sassolungo-CB interface specification*. The review findings and the runs
that cover them are kept in *Sassolungo-CB design review*.


2  Units and pipeline
=====================

2.1  Units
----------

The units of each level are listed below.

=======  ======================  ================================================
Level    Unit                    Function
=======  ======================  ================================================
top      export stage            port flops, FP32 to FP16 conversion of the 16
                                 channels with clamping for RGBA8 and sRGB
                                 targets, target check, two-entry skid buffer
                                 after conversion, issue with credits into every
                                 partition queue
top      register block          architected registers, status and counters,
                                 command sequencer, configuration broadcast
                                 (``cfg_``) to the shadow copy in each partition,
                                 latency figures
top      AXI arbiter             round robin over five requesters, write-data
                                 multiplexer, R and B steering by ID, error
                                 capture, port flops
top      reset synchronizer      asynchronous assertion, synchronous release,
                                 bypassed in scan mode
comp     CMask cache             4 bits a tile, 64 lines of 16 tiles in one
                                 64x64 macro, tags in flops
comp     FMask cache             64 bits a pixel, 8 lines of one tile, one
                                 128x64 macro per quad position, tags and a
                                 16-bit zero mask a line in flops
comp     fragment allocator      per pixel, finds the fragments that covered
                                 samples touch, allocates split fragments,
                                 marks overflowing EQAA samples unknown
comp     operation sequencer     one fragment operation a clock to each bank,
                                 at least one operation per bank for every quad
comp     forwarding              CMask updates by word and FMask updates by
                                 pixel to every younger quad in the read and
                                 allocation stages
comp     clear engines           fast clear, fast-clear eliminate, write-back of
                                 the CMask and FMask caches
bank     source queue            FP16 source colors, popped by the pixel's last
                                 operation
bank     operation queue, tags   lookup of both lines of an operation as it
                                 enters a queue of eight, ``LINES`` tags in
                                 flops, a written mask and a hold count a line
bank     data array              ``LINES/16`` 128x64 macros, one way each,
                                 written under a bit mask
bank     blend pipe              destination unpack, FP16 blend, raster
                                 operations, pack and sRGB encode
bank     scoreboard and buffers  pixel scoreboard, fill and eviction buffers,
                                 memory requester
=======  ======================  ================================================

Every partition crossing is flop to flop. The sender's output flop drives the
pin and the receiver's input pin lands on a flop. The top adds a pipeline flop
only where a route is too long for one cycle. Queues between levels are flow
controlled by credits, which the receiver returns one a freed entry and the
sender loads with the receiver's queue depth at reset.

2.2  Cycle budget
-----------------

The budget below is for a quad that hits every cache with no contention. Cycle
E0 is the clock edge at which the quad is captured in the export port flops.

=========  =====  =========================================================
Cycle      Level  Work
=========  =====  =========================================================
E0         top    capture in the export port flops
E1         top    FP32 to FP16 conversion, target check, tile index, skid
                  buffer, issue flops to the compression partition and the
                  banks
E2         comp   boundary flop of the quad descriptor (the banks capture
                  the source colors in the same cycle)
E3         comp   CMask tag check and macro address
E4         comp   CMask and FMask macro read
E5         comp   fragment allocation, pointer update, operation output flop
E6         bank   boundary flop of the first fragment operation
E7         bank   tag results of the source and destination lines, line
                  holds, scoreboard check
E8         bank   macro read of the source fragment with unpack
E9 to E14  bank   blend or raster operation, pack, write mask
E15        bank   macro write of the destination fragment
E15+k-1    bank   last write of a pixel that touches k fragments (E22 for
                  k = 8)
=========  =====  =========================================================

Hazard tracking relies on two latencies, both without contention. A color
cache hit is read, blended and written within 12 cycles of reaching the bank
boundary, and the budget uses 9 (E6 to E15). A quad's last write lands within
22 cycles of the export port, and a pixel that touches eight fragments uses
all 22. The scoreboards themselves track addresses and assume neither figure,
so contention lengthens the latency without breaking order.

A quad takes max(1, k) clocks in the compression partition, where k is the
number of fragments that its busiest pixel touches. A pixel that touches no
fragment gets one operation that only pops its source color, so every bank
receives at least one operation for every quad.

2.3  Hazards
------------

Two quads can meet on one tile, one pixel, one cache line or one memory word.
The outcome seen at the ports is that of the quads taken one at a time in
acceptance order. It is reached as follows:

* The compression partition forwards CMask updates by word from its update
  stage to every younger quad in its read and allocation stages, so
  back-to-back quads on one tile do not stall there. A quad whose FMask line
  and pixel position match those of the quad in the allocation stage waits
  one clock, so that it reads the pointers that quad writes.
* The bank scoreboard tracks pixels (the 32-bit half of a word for RGBA8, the
  whole word for RGBA16F). An operation on a pixel whose earlier write has not
  landed waits in the scoreboard until it lands. Two RGBA8 pixels that share a
  word do not wait for each other, because each write is masked to its own
  half.
* An operation names a source and a destination fragment. Both lines are
  looked up in one clock as the operation enters the queue, both are held
  until its write, and the scoreboard is checked for both addresses.
* Every line carries a count of queued and in-flight operations that hold it.
  A line with a nonzero count is never chosen as victim. If every way of a set
  is held, lookup stalls until one drains.
* A read of a color macro word in the clock in which the same word is
  written is delayed by one clock, because the two-port macros leave such a
  read undefined. The comparison uses the full word address. In the CMask
  and FMask macros such a read is replaced by the update register's copy
  of the word.


3  Floorplan
============

3.1  Slot grid
--------------

The die is a landscape rectangle of 300 x 230 um (1.30:1). The slot grid
follows the data flow. Shader export enters the north edge with the clock pin
at its centre, the AXI port leaves south, and the register port, scan and
``rst_n`` sit west. The compression partition sees every quad first and sits
directly under the export stage, at the centre of the upper row.

::

                     north edge: ex_* pins, clk at x = 150 um
   +------------------------------------------------------------------+
   | export strip                                                     |
   |  +----------+          +----------+          +----------+        |
   |  | u_bank0  |          |  u_comp  |          | u_bank1  |        |
   |  +----------+          +----------+          +----------+        |
   |  ========= middle channel: H bar, partition traffic ==========   |
   |  +----------+          +----------+          +----------+        |
 W |  | u_bank2  |          | u_bank3  |          | top core | keep-  | E
   |  +----------+          +----------+          +----------+ out    |
   | AXI strip                                                        |
   +------------------------------------------------------------------+
                     south edge: axi_* pins

The slots and channels have the coordinates below (x from the west edge, y
from the south edge, in um).

==================  ================  ==============  ==========
Region              x                 y               Size
==================  ================  ==============  ==========
AXI strip           0 to 300          0 to 24         300 x 24
row 2 slots         see columns       24 to 113       89 high
middle channel      0 to 300          113 to 125      12 high
row 1 slots         see columns       125 to 214      89 high
export strip        0 to 300          214 to 230      300 x 16
column A            6.5 to 95.5                       89 wide
channel A/B         95.5 to 105.5                     10 wide
column B            105.5 to 194.5                    89 wide
channel B/C         194.5 to 204.5                    10 wide
column C            204.5 to 293.5                    89 wide
u_comp              105.5 to 194.5    125 to 201      89 x 76
keep-out and halo   262 to 300        57.7 to 95.7    38 x 38
==================  ================  ==============  ==========

Banks 0 and 1 take columns A and C of row 1, banks 2 and 3 columns A and B of
row 2, and the top core (arbiter, register block) column C of row 2. The
compression partition is 13 um lower than a bank and abuts the middle channel,
which gives the export stage a deeper area above it next to the clock pin. The
west and east strips are 6.5 um wide.

The thermal and process monitor of the GPU sits on the east edge with its
centre a third of the way up (y = 76.7 um). Its keep-out is 30 x 30 um with a
4 um halo, 38 x 38 um in all, and blocks cells and M1 to M7. It takes the
east 31.5 um of the top-core slot.

3.2  Partition sizes
--------------------

Partitions are sized at 53% utilization from 0.13 um2 a cell. Utilization is
the standard-cell area over the core area less the macro footprints. In the
layout a footprint is a macro with its placement halo (2 um above and below, 4
um at the sides in the bank and 2 um in the compression partition), cut to the
core, and overlapping footprints count once. The floorplan sizes each
partition from its synthesized cells to 53% at the start of placement, and the
layout checks hold it there within 0.5 points either way. A 128x64 macro is
8.36 x 33.6 um and a 64x64 macro 8.36 x 28 um, with every signal pin on the
long side. For the plan below, a mirrored pair with an 8 um shared pin channel
is 24.72 um wide, and its footprint is taken 35.6 um deep to include a 2 um
halo on the logic side.

The derivation is shown in the table below.

==============================  ==============  ==============
Quantity                        cb_bank         cb_comp
==============================  ==============  ==============
cells                           25,000          19,000
cell area (um2)                 3,250           2,470
placeable area at 53% (um2)     6,132           4,660
macro pairs                     2               2
macro footprints (um2)          1,760           2,131
core area needed (um2)          7,892           6,791
outline (um)                    89 x 89         89 x 76
utilization of the outline      52.8%           53.3%
==============================  ==============  ==============

The compression partition's footprint includes its single CMask macro (371
um2, 12.36 x 30 um with half a pin channel and its halo).

At ``LINES`` = 96 a bank has three pairs, which take 74.2 um of its 89 um
edge, so the slot grid holds every setting that trial synthesis may choose.
The bank outline is then redone from the synthesized cell count.

3.3  Die size
-------------

The die is set by the slot grid and the aspect ratio, and not by the top's
logic. Three columns of 89 um with two 10 um channels and two 6.5 um strips
give 300 um. Two rows of 89 um, the 12 um middle channel, the 16 um export
strip and the 24 um AXI strip give 230 um. The die area is 69,000 um2. The
partitions take 38,448 um2 and the keep-out 1,444 um2, which leaves 29,108
um2 of top area. The top's own 10,000 cells need 2,453 um2 at 53%, so the
top-core slot (6,724 um2 outside the keep-out) is filled to about a third.
The remainder of the top area holds the clock tree, repeaters, pipeline flops
on long crossings and hold buffers.

3.4  Channels
-------------

Plain channels between partitions are at most 12 um wide. The middle channel
is 12 um and carries the H bar, the tap buffers beside the partition clock
pins, and repeaters. The channels between columns are 10 um and carry
vertical traffic and the top's scan and reset distribution.

Partitions route M1 to M5, so the top has M6 and M7 over every partition and
all layers in its own area. The densest cut is the boundary of the top core,
which the memory ports of all five partitions must reach. The top drives the
five read-data ports from one register, so the 256 read-data bits run as one
buffered bus. The wires and tracks at that boundary are counted below.

==========================================  ========
Wires into the top core                     Count
==========================================  ========
memory requests (5 x 335)                   1,675
read data, shared                           256
read and write responses (5 x 6)            30
completions and latency figures (4 x 21)    84
configuration broadcast                     40
total                                       2,085
==========================================  ========

================================================  ==========
Tracks at the top-core boundary                   Count
================================================  ==========
M6 over row 2 at its west side (89 um)            1,390
M2, M4 and M6 in the middle channel               770
M7 from row 1 across the middle channel (89 um)   1,390
total, before the grid's straps                   3,550
================================================  ==========

The boundary is about 59% used before the grid's M6 straps are taken out.
Without the shared read-data bus it would need 3,109 wires, about 88%, which
is the reason for the shared bus.

3.5  Pins
---------

Each interface has its own side. The pin sides are given below.

================================  ==========================  =====  ===========
Interface                         Side                        Pins   Edge (um)
================================  ==========================  =====  ===========
``ex_``, ``clk``                  die north, centred on clk   611    300
``axi_``                          die south                   698    300
``reg_``, ``scan_``, ``rst_n``    die west                    130    230
bank, every port                  edge facing the middle      794    89
                                  channel
comp, ``qd_``                     north                       109    89
comp, all other ports             south, facing the middle    869    89
                                  channel
================================  ==========================  =====  ===========

The compression partition's pins alternate between M3 and M5, each drawn
0.084 um long. A bank's pins stay on M5 alone, because the banks stand
mirrored in the top and a mirrored pin lands on a track of the top's grid
for one vertical layer only: the M3 and M5 track offsets cannot both be met
at one position on the site grid. Die pins on the north and south edges
alternate between M5 and M7 at 0.192 um on each layer (3,125 places), so the
north edge is 20% full and the south edge 22%. West pins use M4 and M6.

3.6  Macros
-----------

A macro has every signal pin on one long side. Macros stand upright in
mirrored pairs on the partition edge away from the middle channel, and the pin
sides of a pair face a shared 8 um channel that runs from that edge into the
logic. Row 1 banks are placed R0 or MY and row 2 banks MX or R180, so that
every bank's pins face the middle channel and its macros face away from it.
The compression partition's macros stand on its west edge (the FMask pair of
positions 0 and 1 and the CMask macro) and on its east edge (the FMask pair of
positions 2 and 3), each with its pin side facing a channel that runs in from
that edge.

3.7  Routing layers and grid
----------------------------

Partitions route signals on M1 to M5 and keep their supply straps and supply
pins on M5. The top routes signals on M1 to M7 and runs wide buses over the
partitions on M6 and M7, with repeaters and pipeline flops only in its own
area. The top's grid runs on M6 to M9 and passes over the keep-out on M8 and
M9 only.

3.8  Sizes after trial synthesis
--------------------------------

The first synthesis came out far above the estimates of section 3.2, as the
table below gives (run P1 of the run records, ``LINES`` = 64, no clock
gates).

==========  ==========  ==========
Level       Estimate    Cells
==========  ==========  ==========
cb_bank     25,000      65,801
cb_comp     19,000      42,683
cb_top      10,000      38,356
==========  ==========  ==========

Section 1 sets ``LINES`` to the value between 32 and 96 that brings a bank
nearest 25,000 cells. At 64 the tag array was a fifth of the bank, and every
setting lies above 25,000, so the nearest is 32. The bank synthesized to
56,762 cells at 32 without clock gates and to 47,887 with them (section
4.1). The planned sizes are therefore the measured counts, and the slice
holds 13 macros: two data macros a bank in one mirrored pair, and the five
macros of the compression partition. This lies within the accepted range
of two to six data macros a bank.

The outlines were redone from the synthesized cell areas at 53%
utilization, keeping the slot grid, the pin sides, the macro pairs and the
12 um channels. The bank's macro pair channel and the top's plain channels
are 12 um, which removed the routing markers at the pair channel's mouths
and most of the top's overflow in the first routes. The outlines at
``LINES`` = 32 with clock gates (RTL of commit 01fafb4, layouts of runs R10
and R11) are given below.

==========  ===========  ==============  ===============  ============
Level       Cells        Cell area       Outline (um)     Area (um2)
                         (um2)
==========  ===========  ==============  ===============  ============
cb_bank     47,887       7,643           120.64 x 120.69  14,560
cb_comp     25,908       5,274           86.67 x 107.46   9,314
cb_top      18,817       3,530           394.31 x 303.48  119,665
==========  ===========  ==============  ===============  ============

The top's outline stays within the die-area goal of 150,000 um2.


3.9  Floorplan after the first routes
-------------------------------------

The first routes of the top changed the slot grid in three ways, given
below with their causes (run record R2).

==========================================  ======================================
Change                                      Cause
==========================================  ======================================
The core slot (arbiter, register block)     With the core at the east end, four
stands in row 2 between banks 2 and 3,      partitions' memory request buses ran
67.8 um wide, under the compression         along the middle channel, and global
partition. The AXI pins take 36% to 56%     routing asked for up to 433% of its
of the south edge, facing it.               tracks.
Cells in the middle channel are capped at   The placer put the arbiter's request
20% density.                                registers beside their partitions'
                                            pins, on the tracks that the buses
                                            need to leave the channel.
The compression partition's pins use M3     On M5 alone its south edge was short
and M5.                                     of tracks.
==========================================  ======================================

Row 2 with the keep-out is then as wide as row 1. At ``LINES`` = 64 the die
was 440.9 x 339.4 um, and at 32 it is 393.44 x 302.67 um (section 3.8).


4  Clocking
===========

``clk`` is the only clock. The top's tree is a scripted H-tree, routed on M6
and M7. On the outline of section 3.8 (393.44 x 302.67 um) a trunk runs from
the north pin at x = 196.7 um over the export strip and the compression
partition to the centre buffer in the middle channel (y = 151.2 um). The H
bar runs along the middle channel to x = 98.4 um and x = 295.1 um, half the
pin's x to either side, and each bar end drives a leg that runs north to the
export strip (y = 290.1 um) and south to the AXI strip (y = 12.4 um). Tap
buffers sit beside each partition's clock pin and at the six register
clusters of the top: NW, NE, SW and SE at the leg ends, and W and E beside
the bar ends. Each top register joins the nearest cluster tap, and a gated
register follows its gate.

A leg end that falls within the monitor's keep-out and its halo moves west
until it clears it, and the mirrored leg end moves by the same length, so
that both legs keep one wire length. On this outline no leg end comes near
the keep-out. The taps are balanced by delay buffers at the tree stage and
again on the extracted wires of the routed top, so that every tap arrives
within 20 ps of the others.

Each partition builds its own tree from its clock pin. The insertion delay is
budgeted as follows at the slow corner.

==============================  ============
Section                         Budget (ps)
==============================  ============
top, north pin to tap output    320
partition, clock pin to flop    275
total insertion delay           595
==============================  ============

Every register, in the top or in a partition, is clocked within 100 ps of
every other. The top's register clusters therefore get local trees padded to
the partitions' internal latency of 275 ps. Macro clock pins are clocked early
by useful skew, sized at the fast corner, where buffers are about 0.6 times as
slow and the macros' 50 ps hold is unchanged (the macro timing view is typical
only). A write path into a macro at the fast corner must cover 50 ps of hold
and 8 ps of uncertainty, of which a flop's clock-to-output delay covers about
22 ps. The remaining 36 ps at the fast corner is about 60 ps at the slow
corner, so the macro clock pins are set about 60 ps early, and what that does
not cover is closed with delay cells.

Each macro has a clock buffer of its own (``BUFx12``) beside its clock pins,
because the two pins take 50 fF and slowed a register leaf net past the slew
limit. The buffer is fed from the first level of the partition's tree, going
up from the macro's nearest leaf, that clocks the macro at least 40 ps ahead
of the registers' mean. The tree's levels come in steps of 30 to 40 ps, so
the macros came out 45 to 72 ps early at the slow corner (run R2).


4.1  Clock gates
----------------

A group of registers that shares a load enable and holds at least 8 bits is
clocked through a clock gate, which takes the place of a multiplexer on each
of its bits. Every gate is an instance of the wrapper ``cb_clock_gate``
around the kit's integrated gate ``ICGx1_ASAP7_75t_L``, whose enable latch is
transparent while the clock is low. Gates are placed in the RTL rather than
inferred by synthesis, so the netlist holds the same gates as the RTL and the
equivalence check compares them as cells. Each group has one gate, a generate
loop places the gates of an array, and the register block behind a gate is
written without its enable. Synthesis is barred from building gates of its
own.

The gated groups are listed below.

=========  =====================================  ==============  ============
Level      Group                                  Bits a gate     Gates
=========  =====================================  ==============  ============
all        configuration shadow word of a slot    8 to 32         14 a slot
cb_bank    source-queue entry                     64              16
cb_bank    operation-queue entry                  98              8
cb_bank    line tag and written mask              27 and 16       2 a line
cb_bank    write-back queue entry                 48              4
cb_bank    eviction-buffer word                   64              8
cb_bank    fill line key and fill beat            32 and 256      2 and 4
cb_comp    descriptor-queue entry                 107             8
cb_comp    CMask line tag                         17              64
cb_comp    FMask line tag                         51              8
cb_top     arbiter request entry slice            37              45
cb_top     outstanding read and write line        35              20
cb_top     skid-buffer entry                      359             2
=========  =====================================  ==============  ============

The format and logic-operation words of a slot hold fewer than 8 bits and
stay on the free-running clock. The configuration words are the only gated
registers with a reset. Reset opens their gates and they load zero. The
pipeline stages load in every clock and are not gated.

The test enable of every gate is the ``scan_en`` input of its level, so in
``shift`` mode every gate is open and every flop shifts. The equivalence
check holds ``scan_en`` at 0. A gate's enable must settle before the clock
edge reaches the gate, which is earlier than at the registers behind it.
The bank's line tag and mask enables come from the lookup commit, one of its
latest signals. The four-state reset check runs the RTL with the project's
own model of the gate (``rtl/models``).

Synthesis (``make synth``) at ``LINES`` = 32 gave the figures below, without
gates at commit 6635001 and with them at commit c28750b. A gate whose
registers nothing reads is removed with them, so a bank keeps 56 of its 112
configuration gates. The top's figures are its own logic.

==========  ==============  ===========  =========  =====  ===============
Level       Cells without   Cells with   Registers  Gates  Gated registers
            gates           gates
==========  ==============  ===========  =========  =====  ===============
cb_bank     56,762          47,887       11,099     162    6,520
cb_comp     34,225          26,302       6,840      160    3,896
cb_top      25,983          18,386       8,686      163    5,322
==========  ==============  ===========  =========  =====  ===============


5  Reset and modes
==================

``rst_n`` is asynchronous in assertion and is synchronized in the top. Every
other flop has a synchronous reset, so that every flop can be a scan flop (the
kit's scan flops have no asynchronous reset). Each partition receives a
registered, synchronous ``rst_n`` from the top. The slice has one clock
domain, so a reset always resets the whole slice. Its visible effects are
given in *Sassolungo-CB interface specification* (section Reset).

The slice has two modes, which are constrained separately.

======  ===========  =========================================
Mode    Period       Case analysis
======  ===========  =========================================
func    943 ps       ``scan_en`` = 0, ``scan_mode`` = 0
shift   10 ns        ``scan_mode`` = 1
======  ===========  =========================================

The reset synchronizer is bypassed when ``scan_mode`` is 1, so that the tester
drives the reset directly.

Capture uses the shift clock as well, so ``scan_en`` changes only while
``clk`` runs at the 10 ns period. Shift mode leaves ``scan_en`` free, and its
change between shift and capture is timed in one shift cycle into every scan
flop and clock gate. The flow's own constraints time it at the functional
period with a multicycle of ten cycles (9,430 ps), which lies within that
shift cycle. The scan-shift check drops ``scan_en`` for one capture cycle
after the shift and asserts that each change of ``scan_en`` lies between
rising edges of ``clk`` at least 9,430 ps apart.


6  Scan
=======

Each partition owns four scan chains, with ``scan_in[3:0]`` and
``scan_out[3:0]`` in its RTL, and the top owns four. The 24 top-level chains
are assigned as follows.

================  ==============================
Top-level bits    Chains of
================  ==============================
[3:0]             top
[7:4]             ``u_comp``
[11:8]            ``u_bank0``
[15:12]           ``u_bank1``
[19:16]           ``u_bank2``
[23:20]           ``u_bank3``
================  ==============================

Chains are of similar length within each level. Flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement. A partition's tree is built from one pin, so a stitch by location
keeps neighbours on one branch. The top's registers join their cluster taps
only at the tree stage, and a gated register follows its gate wherever it
stands, so there each chain is then reordered cluster by cluster and gate by
gate, with its flops and ends kept. A shift path between two clusters parts
from its partner at the H bar and costs about 30 ps of hold at the fast
corner (*Runs R5 to R8: the top's hold cells*, section 1). The kit's scan flop has only an inverted output, so the stitch
keeps track of inversion along each chain. Clock gates and synchronizers are
instantiated only through wrapper modules.


7  Timing budgets
=================

Timing holds at the slow corner (SS, 0.63 V, 100 C) in both modes, and hold
also at the fast corner. Uncertainty is 28 ps for setup and 8 ps for hold,
with 5% OCV on cells and nets. The macros' Liberty is typical only and carries
a 10% derate. Every top port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with
5 fF.

Port delays are counted from the mean clock arrival at the registers. Every
input lands on a flop and every output is driven by a flop, so the inside
budget is one path between a pin and a flop. The budgets in ``func`` mode are
listed below.

=========  ============  ==============================
Prefix     Outside (ps)  Inside, less uncertainty (ps)
=========  ============  ==============================
``ex_``    500           415
``axi_``   380           535
``reg_``   470           445
=========  ============  ==============================

The AXI ready inputs drive the load enables of their channel's output flops
directly, which is the one place where an input passes logic before a flop.

Every partition crossing gives each side about 40% of the period (377 ps) for
its path between the port flop and the pin. The partition constraints
therefore set input and output delays of 566 ps (60%), and the top keeps 189
ps, or 161 ps after uncertainty, for its route between the pins. A route that
does not fit in 161 ps gets a pipeline flop in the top.

Hold across partitions is closed in flat timing against the tap spread and
the partitions' own insertion delays. With 5% OCV on 275 ps at each end, a
crossing can see 27.5 ps of skew from the partitions, 20 ps of tap spread and
8 ps of uncertainty, 55.5 ps in all at the slow corner. About 3,900 flops
receive a crossing. One ``HB4xp67`` delay cell (0.10 um2) on each would be
about 400 um2, 2.4% of the slice's 16,770 um2 of cell area, against a
hold-buffer budget of 10%, which leaves the rest for scan shift paths and
macro inputs. The kit's delay cells are allowed for hold. LVT is the main flavour, and SLVT
cells stay at most 25% of the cells.


8  Power
========

8.1  Budget
-----------

Each SRAM macro is taken at 3.0 mW for IR analysis, 39 mW for the 13 macros.
The static drop budget is 3% of the supply at every rail. Drops at the two
levels add, so the budget is shared as 2% in the top and 1% in each
partition. Drop is analysed at the typical corner's 0.7 V, where 2% is 14 mV
and 1% is 7 mV.

8.2  Grid
---------

The grid of each level is given in the table below. Every strap is drawn
as a VSS and VDD pair, and the pitch is that of one rail.

=========  =====  ==========  ============  ==========  =========================================
Level      Layer  Width (um)  Spacing (um)  Pitch (um)  Use
=========  =====  ==========  ============  ==========  =========================================
partition  M1-M2  0.018                     row         rails
partition  M5     0.312       0.096         5.4         straps, also the supply pins
top        M1-M2  0.018                     row         rails
top        M5     0.120       0.072         5.4         straps in the top's own area
top        M6     0.288       0.096         10.8        straps over everything, joined to the
                                                        partitions' pins
top        M6     0.288       0.096         one pair    on the centre line of each partition row
top        M7     0.544       0.192         10.8        straps
top        M8     1.600       1.000         5.4         mesh, above every signal
top        M9     1.600       1.600         43.2        mesh and supply pins
=========  =====  ==========  ============  ==========  =========================================

A partition's supply pins are its M5 straps over their whole length. The
top joins them with V5 at every crossing of its own M6 straps. A crossing
of a 0.312 um strap with a 0.288 um strap takes five bar cuts of the kit's
8-cut class, 40 cuts' worth, where the 0.120 um straps of the first layouts
took two. M8 carries no signal, so its straps are as dense as the
partitions' straps. M9 keeps the 43.2 um pitch of the bump array that it
stands in for.

8.3  Entry of a partition's current
-----------------------------------

The drop of each level is measured by the sign-off command with the level fed
at its own supply pins. A partition is fed over its M5 strap pins, because
the top's M6 straps cross them over their whole length. The top is fed over
its M9 straps. A partition's own drop adds to the top's at its pins.

The top's analysis takes a partition's current in at the middle of each
supply pin shape, with all of them joined to one node. The pin shapes are
the straps and, in the view's 1 um edge band, their two ends. The middles
of the straps lie on the partition's centre line, so the top runs one M6
pair along the centre line of each partition row. The straps' middles then
lie 0.192 um from a V5 crossing. In the first layouts the nearest crossing
was up to 5.4 um away along a 0.120 um strap (21 ohm), and the top read
4.9% on VDD and 5.2% on VSS (run S5 on layout R4).

The current a strap middle takes is derived in the table below, from the
largest power measured for each partition (the bank's at ``LINES`` = 64, in
run S5).

============================  =========  =========
Quantity                      cb_bank    cb_comp
============================  =========  =========
power (mW)                    65.5       57.3
current a rail (mA)           93.6       81.9
straps a rail, at 5.4 um      24         20
current a strap middle (mA)   3.9        4.1
============================  =========  =========

The resistance of one entry path, from a strap's middle to the M7 straps, is
given below with the kit's values (M5 0.463 and M6 0.380 ohm a square, V5
11.8 ohm a cut). Partition straps stand every 5.4 um and M7 straps every
10.8 um, so the M6 run depends on where a strap lies between two M7 straps.
In the worst position both straps of a pair lie 2.7 um from one M7 strap
and 8.1 um from the other.

=================================  ====================================  ============
Part                               Extent                                Ohm
=================================  ====================================  ============
strap, middle to the V5 crossing   0.192 um of 0.312 um M5               0.28
V5 crossing                        40 cuts                               0.30
M6 run to the M7 straps            2.7 and 8.1 um of 0.288 um M6, in     2.67
                                   parallel (worst position)
total, worst position                                                    3.25
total, under an M7 strap                                                 0.58
=================================  ====================================  ============

At the worst position every strap pair splits its current evenly, and 24
paths of 3.25 ohm in parallel take a bank's 93.6 mA with 12.7 mV. With one
strap of each pair under an M7 strap, the pair's paths are 0.58 and
4.14 ohm, and the drop is 4.0 mV. Both estimates leave out the strap ends
in the edge band and the other crossings along each strap, which carry
part of the current, and the mesh above M7, which adds to it. At the
5.4 um pitch the strap and V5 terms take 2.3 mV of a bank. The M6 run is
what remains, and the denser M8 shortens the M7 run behind it. Section 8.4
gives the analysed drop.

8.4  Analysed drop
------------------

The sign-off command's power and drop checks of runs S6 on the final
layouts (partitions of run R6, top of run R8) gave the figures below, each
partition fed at its own supply pins and the top at its M9 straps.

==========  ==========  =========  =========  ==========
Level       Power (mW)  VDD        VSS        Limit
==========  ==========  =========  =========  ==========
cb_bank     33.3        0.49%      0.64%      1%
cb_comp     51.0        0.79%      0.76%      1%
cb_top                  1.24%      1.33%      2%
==========  ==========  =========  =========  ==========

The top's run counts each partition copy at the power of that
partition's own whole run. The compression partition's run S6 had
finished, while the bank's rerun S7 had emptied its results, so the banks
were counted only at what their timing views state, and the top's figure
leaves most of the banks' current out. The compression partition's worst
drop, 0.79% (5.5 mV), lies at its CMask macro. The partitions' power rests on the register files' typical-only model, so
every figure here is an estimate.


9  Memories
===========

The 13 macros are the kit's two-port register files. Each sits behind a
wrapper module (``cb_rf128x64``, ``cb_rf64x64``) with the project's own
simulation model, because the kit's model has other ports. The macros are
listed below.

=========  ======================  ===============  ===============================
Partition  Macro                   Count            Use
=========  ======================  ===============  ===============================
cb_comp    ``fakeregfile_64x64``   1                CMask cache data
cb_comp    ``fakeregfile_128x64``  4                FMask cache data, one per quad
                                                    position
cb_bank    ``fakeregfile_128x64``  LINES/16 a bank  color cache data, one way each
                                   (2 at 32 lines)
=========  ======================  ===============  ===============================

Reads are registered and writes are masked by bit. A read of the word written
at the same edge is undefined in the macro, and the simulation models return
unknown data for it. Every figure that rests on the macros' typical-only
Liberty is an estimate.


10  Memory layouts
==================

10.1  Addressing
----------------

A quad's tile and position within the tile are taken from its coordinates.
``pitch`` is the target's width in tiles, F its fragment count and S its
sample count.

::

   tile_x = quad_x >> 2          tile_y = quad_y >> 2
   q      = {quad_y[1:0], quad_x[1:0]}        quad within the tile, 0..15
   T      = (tile_y * pitch + tile_x) mod 2^24 tile index

Addresses follow this formula even for a quad outside the target's size, so
such a quad lands in whatever tile the formula names. Memory is little
endian, and bit 8i + j of an AXI beat is bit j of byte i. Beat b of a line
holds its bytes 32b to 32b + 31.

10.2  Color surfaces
--------------------

A color line is 64 bytes, one AXI burst of two beats. A surface is stored tile
by tile, and within a tile by fragment, then quad position, then half. A pixel
is 4 bytes (RGBA8, sRGB) or 8 bytes (RGBA16F), and L = 1 or 2 lines hold one
fragment of one position.

::

   line address = COLOR_BASE + T * (F * 4 * L * 64)
                + ((fragment * 4 + position) * L + half) * 64

In an RGBA8 or sRGB line the pixel of quad q is at byte 4q, with R in byte 0
and A in byte 3. In RGBA16F, half = q >> 3 and the pixel is at byte 8(q & 7),
with R in bits [15:0] and A in bits [63:48].

10.3  FMask
-----------

The cache keeps 64 bits a pixel, 16 sample pointers of 4 bits with sample s in
bits [4s+3:4s]. Code ``4'hF`` marks an unknown sample. Memory holds FMask by
pointer bit plane, 512 bytes a tile.

::

   plane p of tile T = FMASK_BASE + T * 512 + 128 * p        p = 0..3
   position k        = + 32 * k                              one beat
   bit 16 * q + s    = bit p of the pointer of sample s, quad q

Only planes 0 to n-1 are read and written, where n comes from the tile's CMask
plane count. The other planes are taken as zero. A tile with no planes reads
as all pointers zero.

10.4  CMask
-----------

CMask holds 4 bits a tile. Tile T is at bits [4(T & 15) + 3 : 4(T & 15)] of
the 64-bit word at ``CMASK_BASE + (T >> 4) * 8``. The word is read as one beat
at its 32-byte aligned address, with the word in lane (address >> 3) & 3, and
written with strobes on its 8 bytes only. The fields are given below.

=======  =============================================================
Bits     Meaning
=======  =============================================================
[1:0]    plane count code: 0, 1, 2 or 4 planes for codes 0 to 3
[2]      1 not cleared, 0 fast-cleared
[3]      reserved, written 0
=======  =============================================================

A tile with bit 2 clear is fast-cleared whatever its plane count code, which
then counts as 0, and every sample of every pixel has the target's clear
color. A pointer p needs code 0 for p = 0, 1 for p = 1, 2 for p = 2 or 3, and
3 for p = 4 to 15. An update sets the code to the maximum of the old code and
the need of every new pointer. The code returns to 0 only at fast clear and at
eliminate. The fast-clear state follows the reference document (section Color
compression scheme).


11  Fragment allocation
=======================

The compression partition allocates fragments for each pixel of a quad from
its coverage C (the low S bits) and its pointers P[s]. The rules are applied
in order.

1. If the tile is fast-cleared, every pointer is taken as 0 and every bank's
   operations for the quad carry a claim. The tile's code becomes
   ``4'b0100`` with its plane count.
2. If C covers all S samples and the write mask is ``4'b1111``, and if neither
   blending nor a logic operation is in effect (*Sassolungo-CB interface
   specification*, section 5.5), or the logic operation in effect is COPY,
   every pointer becomes 0 and the pixel gets one operation from fragment 0 to
   fragment 0, marked fresh, because the destination is not needed.
3. Otherwise each fragment f, in ascending order, whose covered set
   {s : P[s] = f and C[s]} is not empty is handled as follows. If every sample
   that points to f is covered, the pixel gets one operation from f to f.
   Otherwise f is split. The lowest free slot g (a slot that no sample below
   S points to after the updates so far) is taken, the covered samples point
   to g, and the pixel gets one operation from f to g. If no slot is free (EQAA only),
   the covered samples become unknown and no operation is issued.
4. Covered samples that are unknown get the lowest free slot g, and one fresh
   operation to g, only if neither blending nor a logic operation is in
   effect. If no slot is free, or if blending or a logic operation is in
   effect, they stay unknown, because their destination is unknown.
5. Pointers of uncovered samples never change. Samples s >= S are ignored and
   keep pointer 0.
6. A pixel with no operation gets one that only pops its source color. The
   pixel's last operation is marked last.

Operations of a pixel are issued in the order in which the rules find them.
A fresh operation takes the destination as zero in every channel. A claim
makes the bank allocate the tile's fragment-0 lines of its position (both
halves for RGBA16F) dirty, without a fill and with an empty written mask,
before the operation. Lines already present are kept.


12  Arithmetic
==============

Colors are converted to FP16 in the top and blended in FP16 in the banks,
with denormals flushed to zero at every input and output, round to nearest
even and one NaN code. The conversion, blend, raster operation, pack and sRGB
rules are bit exact and decide the memory image, so they are given with the
ports in *Sassolungo-CB interface specification* (section Arithmetic). The
reference model implements the same rules and generates the sRGB and UNORM
tables for itself and for the RTL.


13  Caches and commands
=======================

13.1  Caches
------------

The three caches are organized as follows.

===========  ===============================  =================================
Cache        Organization                     Line state
===========  ===============================  =================================
color, bank  ``LINES`` lines, 16 sets of      tag {target, T, fragment, half},
             ``LINES/16`` ways, one way per   valid, dirty, written mask of 16
             data macro                       pixels, hold count
FMask, comp  8 lines of one tile, one macro   tag, valid, dirty, zero mask of
             per position                     16 pixels
CMask, comp  64 lines of one 64-bit word (16  tag, valid, dirty
             tiles)
===========  ===============================  =================================

The color set index is T[3:0] ^ T[7:4] ^ {half, fragment} ^ {target, 0},
which spreads one tile's lines for several targets over different sets. The
macro word is set * 8 + word within the line. The index affects performance
only and is not visible at the ports.

A color victim is a way whose hold count is zero, invalid ways first and
otherwise round robin. A pixel whose written bit is clear reads as the
target's clear color packed to its format, and a write-back substitutes that
color for it, which fills in the untouched parts of a fast-cleared tile as the
reference document describes (section Color block).

A requester never reads a line whose write-back has not had its B response:
it waits for that response. It issues a read only with buffer space reserved
for every beat, so read data is never stalled.

13.2  Commands
--------------

Commands are written to the COMMAND register and enter the quad stream as
tokens behind every quad accepted before the write. The compression partition
completes its own part of a command, forwards the token to every bank as the
last operation, and the command is complete when all four banks have reported
it done with their write-backs acknowledged. The slice takes no quad while a
command runs. The visible effect of each command is given in *Sassolungo-CB
interface specification* (section Commands).

A token for one target's invalidation is also issued by the register block
itself before a changed base address, size, format or clear color of that
target takes effect. It writes back and invalidates that target's lines in the
color, FMask and CMask caches.


14  Verification
================

14.1  Models
------------

The specification and a reference model come before the RTL. The reference
model is written in Python and is bit exact with this specification and the
interface specification, including rounding and special values. It takes the
same stimulus as the testbench and gives the final memory image and the
register read values. It does not model cache timing.

Two Murphi models are checked before the RTL of their units is written, each
at the smallest size at which requests collide and within five minutes. They
are run by ``make model`` outside CI.

=====================  ===================================  =====================
Model                  Scope                                Checks
=====================  ===================================  =====================
write-back and fill    two requesters, the AXI arbiter and  ownership, data,
protocol               the L2 with one colliding line, at   order, deadlock, and
                       message level, with the L2 free to   every unexpected
                       answer a read before an older write  message
bank pipeline          the read-blend-write pipeline cycle  ownership, data,
                       by cycle with its tag array, hold    order, deadlock
                       counts, written masks, scoreboard
                       and operation queue, and only the
                       stalls and bypasses stated here
=====================  ===================================  =====================

Each counterexample that a model finds becomes a bench case. What the models
find, and what their author had to decide, is recorded in this section when
they have run, together with what a model leaves out.

14.2  Testbench
---------------

The self-checking top-level testbench is written from the specifications by an
engineer who wrote none of the RTL. It checks the memory image and register
reads against the reference model's expected data. Each run has a watchdog
that fails after 20,000 cycles without progress, and all runs together take
under 40 s in the simulator. The runs are listed below.

============  ===============================================================
Run           Coverage
============  ===============================================================
workload      at least 4,096 single-fragment RGBA8 quads that hit every cache
              (repeated blended passes over eight resident tiles), then the
              same after a fast clear, measuring the sustained throughput and
              giving the activity for power
formats       RGBA8, sRGB and RGBA16F at 2x, 4x and 8x MSAA and 16-sample EQAA
              over 2, 4 and 8 fragments, with blending, logic operations and
              fragment splits
eqaa          EQAA overflow to unknown samples, uncovered pixels and pop-only
              operations
fastclear     fast clear, the first write into a cleared tile, eliminate and
              flush, with quads on one tile and one pixel at distances 1, 2
              and 3, and dirty lines of the cleared tiles left in the banks
evict         misses with dirty evictions in one set, queued hits on lines
              that younger misses compete for, and the re-touch of an evicted
              line while the memory answers reads before older writes
axi           back-pressure on AW, W and AR, interleaved read data of
              different IDs, and an error response
regs          register writes and every command in mid-traffic, rebinding a
              base address and a clear color while lines are dirty, and an
              out-of-range target index
reset         ``rst_n`` asserted mid-cycle in mid-traffic, every handshake
              output checked low in that cycle, and an access on each port in
              the first cycle after release
latency       the latency registers after a lone hit quad and after an
              8-fragment quad, adjacent RGBA8 quads that share words at full
              rate, and a read that meets the write of its word
random        a random mix of quads, register accesses and commands
tile_alias    quads that name one tile from different rows, past the
              target's width and on a target of width 0, with FMask
              evictions and a flush
============  ===============================================================

The sustained throughput is printed as ``FIGURE quads_per_kcycle N``, with
N = 1000 x quads / (cycles from the first to the last acceptance + 1) in
integer division, and must be at least 1000. The runs together must reach 90%
of the RTL's lines and of its branches, and must catch at least 26 of 30
mutants drawn over all modules and 14 of 20 more in control logic. A surviving
mutant is answered with a better test.

14.3  Own checks
----------------

The project's own scripts cover what the sign-off command does not measure:
scan shift through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy at both
corners and in both modes, tap spread, insertion delay, register skew, SLVT
share, hold-buffer area, utilization and channel widths. A floorplan check in
CI holds the placed design and the flow's settings to the floorplan and scan
targets (utilization, keep-out, pin sides, macro orientation, chains and
routing layers).

14.4  RTL freeze
----------------

The RTL was first frozen at commit 98c1580. A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and is recorded with it in ``runs/``. Two such changes were
made, both in the bank's fill and eviction logic, and neither changes its
function (*Third routes and sign-off*, section 1):

- commit 4212808: the bank's sign-off run S4 read a loop through the valid
  bits of the fill and eviction queue, which an ``always_comb`` wrote at a
  variable index, and 156 registers whose next states differ. Each valid
  bit is now written at a constant index.
- commit 245b3d3: the RTL check then still found 112 registers of the fill
  address stages different, since its reader takes two-entry unpacked
  arrays for memories. The three address stages are now packed arrays, and
  the check passes on the same netlist.

The RTL was frozen again at commit 245b3d3. Two findings of the design
review (*Sassolungo-CB design review*, section 2, items V1 and V2) then
changed it:

- commit 6635001: ``LINES`` is 32, the value that section 1's sizing rule
  gives, and the bench's groups written for four ways run at two.
- commits 585bb5c to c28750b: the clock-gate wrapper, and gates on the
  register groups of section 4.1.

The RTL was frozen again at commit c28750b and released as 1.0. A fault
report then changed it (*Runs R9, R10 and S11: tile index, reset bound,
start utilization*, section 1):

- commit 902242d: a quad beyond the target's width missed the FMask line of
  the tile that its index names and filled a second line for it. The export
  stage now forms the tile index, the quad descriptor carries it in place
  of the tile coordinates, and the FMask lookup matches it. The bench run
  ``tile_alias`` fails on the RTL of 1.0 and passes on this one.
- commit 01fafb4: comments of the top on the reset path.

The RTL is frozen at commit 01fafb4.
