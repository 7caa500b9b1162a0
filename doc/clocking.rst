.. ============================================================================
.. clocking.rst
.. Clock tree, insertion delay and crossing hold
.. ============================================================================

===========================
Sassolungo-CB clocking note
===========================


1  Design
=========

``clk`` is the only clock of the slice. It enters at the centre of the north
edge and is distributed in two stages. The top's scripted H-tree ends in
tap buffers, one beside each partition's clock pin and six more for the
top's own registers. Each partition builds its own tree from its clock pin,
and the top's registers are grouped in clusters, each with a local tree
below its tap. The plan and its budgets are given in *Sassolungo-CB
specification*, sections 4 and 7. This note describes the tree of the top
of run R11, with the partitions of run R10, and gives its measured figures.

1.1  H-tree
-----------

The root buffer stands 4 um below the clock pin and drives a trunk south to
the centre buffer. The centre buffer lies on the H bar, which runs along the
middle channel halfway between the two rows of partition clock pins. Each
bar end carries a buffer at half the pin's x from the pin, to the west and
to the east, and drives a leg that runs north to the export strip and south
to the AXI strip. The trunk, bar and legs are routed on M6 and M7. A leg end
that falls within 2.5 um of a placement blockage is moved west, and the
other leg is moved east by the same length, so that both legs keep one
length. In run R11 the monitor's keep-out lies east of the east leg and
away from every leg end, and neither leg moves.

The elements of the tree are listed below, with their positions in run R11
on the 394.3 x 303.5 um die (from the router's log of the top's tree stage,
``make top-cts``).

==================  ====================  ==============================================
Element             Cell                  Position in run R11 (um)
==================  ====================  ==============================================
clock pin           port                  x = 197.1, y = 303.4
root buffer         BUFx24_ASAP7_75t_L    4 um below the pin
centre buffer       BUFx24_ASAP7_75t_L    x = 197.1, y = 151.6
bar end buffers     BUFx24_ASAP7_75t_L    x = 98.6 and 295.7, y = 151.6
partition taps      BUFx12_ASAP7_75t_L    2.5 um outside each partition's clock pin
leg end taps        BUFx12_ASAP7_75t_L    y = 290.8 (NW, NE) and 12.6 (SW, SE)
bar end taps        BUFx12_ASAP7_75t_L    2.5 um north (W) and south (E) of the bar
==================  ====================  ==============================================

1.2  Clusters and partition trees
---------------------------------

Every register of the top joins the nearest of the six cluster taps. The
registers behind a clock gate get their local tree first, so that the
cluster tree counts the delay behind each gate. Each partition builds its
tree from its clock pin with a ``BUFx24_ASAP7_75t_L`` root, ``BUFx12``,
``BUFx8`` and ``BUFx4`` buffers, 24 sinks to a cluster and a skew goal of
25 ps, routed on M3 to M5. The macros are left off that tree and get one
``BUFx12_ASAP7_75t_L`` each beside their clock pins (section 7).

1.3  Balance
------------

The taps are balanced in three steps. At the tree stage, every tap whose
output arrives more than 8 ps before the latest tap gets a ``BUFx4`` delay
buffer in front of it, for up to four rounds. The registers behind every tap
are then padded with ``BUFx4`` buffers between the tap and its load, one at
a time while their mean arrival at the slow corner, midway between early
and late, lies more than 10 ps and more than half a buffer's delay before
the latest group. Until one buffer has been measured, a buffer is taken
to add 25 ps, and a group less than 12.5 ps early gets none. A
partition's group counts its pin's arrival plus the partition's own
latency. The repair stage on the routed top measures the taps again on
extracted wires at both corners and gives every tap that is more than 8 ps
early a chain of one to four delay buffers, timed on those wires. The
chain that comes nearest the latest tap at both corners is kept.

The taps are listed below with their pad buffers (router's log of ``make
top-cts``) and their output arrival (``make clock-note``) in run R11. The
repair stage of run R11 puts one or two delay buffers in front of every tap
except u_comp, the last of each chain a ``BUFx4``, ``BUFx5`` or
``BUFx6f``, and brings the spread on the top's own wires from 39.2 ps to
14.6 ps at the slow corner and from 24.5 ps to 9.4 ps at the fast corner
(router's log of ``make top-eco``).

=========  =================================  ===========  ============  ============
Tap        Place                              Pad buffers  Output, slow  Output, fast
                                                           (ps)          (ps)
=========  =================================  ===========  ============  ============
u_bank0    beside bank 0's clock pin          0            300.4         190.2
u_bank1    beside bank 1's clock pin          0            306.6         192.7
u_bank2    beside bank 2's clock pin          0            299.7         189.9
u_bank3    beside bank 3's clock pin          0            291.9         184.4
u_comp     beside the compression pin         0            296.9         193.2
NW         export strip, west leg             3            296.3         193.9
NE         export strip, east leg             6            297.3         193.1
SW         AXI strip, west leg                5            293.8         191.5
SE         AXI strip, east leg                7            298.0         193.6
W          west bar end                       2            298.3         189.0
E          east bar end                       3            305.1         191.9
spread                                                     14.6          9.5
=========  =================================  ===========  ============  ============

Tap u_bank3 is the earliest at both corners. The latest is u_bank1 at the
slow corner and NW at the fast corner.

Pad buffers of a partition stand between its tap and its clock pin. No
partition tap is padded in run R11, and every partition's pin is clocked
at its tap's arrival.

1.4  Clock gates
----------------

Registers that share a load enable are clocked through an
``ICGx1_ASAP7_75t_L`` in the wrapper ``cb_clock_gate`` (*Sassolungo-CB
specification*, section 4.1). The tree builder balances a gate's branch
only coarsely, so the flow brings every gate's registers within 10 ps of
the ungated registers of its tap or partition. A late branch moves the
gate's clock pin up the tree, and an early one gets up to six ``BUFx4``
buffers behind the gate. The top of run R11 has 163 gates, and the
partitions of run R10 have 162 in each bank and 160 in the compression
partition.


2  Measurement
==============

Unless a table names another source, every figure was printed by
``make clock-note`` on the top of run R11 with the partitions of run R10.
Every level was built from commit 5dd39f4, whose RTL differs from that of
commit 902242d in comments only. The banks measure 120.64 x 120.69 um and
the compression partition 86.67 x 107.46 um, both laid out at 53%
utilization at start. The top's scan chains are ordered by cluster and
then by clock gate once the taps are known, and the top's repair stage
adds seven slew buffers on the routed database. The figures are read in
the router in one session a corner, in the ``func`` mode, with both
partitions' netlists read below their instances and each copy's own
extracted parasitics, as in the flat timing. The slow corner is SS,
0.63 V, 100 C and the fast corner is FF. The constraints apply 5% OCV on
cells and nets and 28 ps (setup) and 8 ps (hold) of uncertainty.

An arrival is the rising edge at a pin, midway between its early and late
arrival, which is how the padding and the flat check count it. Registers
are the clock pins of every flop, gated ones included, and leave out the
macros and the gates themselves. A register's group is its partition copy,
or for the top the cluster of the tap that clocks it.


3  Insertion delay and skew
===========================

The table below splits the mean insertion delay of each group at the slow
corner into its top part, from the ``clk`` port to the partition's clock
pin or to the cluster's tap output, and its local part, from there to the
mean of the group's registers.

=========  =========  ============  ============  ============  ============
Group      Registers  Top part      Local part    Mean, slow    Mean, fast
                      (ps)          (ps)          (ps)          (ps)
=========  =========  ============  ============  ============  ============
u_bank0    11,099     300.4         261.1         561.4         348.0
u_bank1    11,099     306.6         261.0         567.6         350.5
u_bank2    11,099     299.7         261.0         560.8         347.7
u_bank3    11,099     291.9         261.1         553.0         342.2
u_comp     6,588      296.9         245.8         542.6         341.9
NW         1,303      296.3         257.2         553.4         346.3
NE         384        297.3         271.6         568.9         351.4
SW         530        293.8         251.0         544.7         336.9
SE         106        298.0         267.4         565.3         349.5
W          4,667      298.3         259.2         557.5         339.4
E          1,696      305.1         282.6         587.8         356.9
=========  =========  ============  ============  ============  ============

The plan splits the 595 ps into 320 ps in the top and 275 ps in a
partition. The banks come out at 292 to 307 ps in the top and 261 ps
inside, so the top stays 13 to 28 ps under its share and the bank's tree
14 ps under its own. The compression partition's tree is shallower
(246 ps) and its tap is not padded, so its registers are the earliest
group at the slow corner. Cluster SW is the earliest at the fast corner.
Cluster E is the latest group at both corners, 20.2 to 34.8 ps after the
banks at the slow corner and 6.4 to 14.7 ps after them at the fast corner.

The figures against the specification's limits are given below. The
limits are set at the slow corner.

====================================  ==============  ============  ============
Figure                                Limit           Slow (ps)     Fast (ps)
====================================  ==============  ============  ============
tap-to-tap spread                     at most 20 ps   14.6          9.5
mean insertion delay, 59,670 flops    at most 595 ps  559.0         346.1
latest register                                       602.6         366.0
register skew across the hierarchy    at most 100 ps  71.1          35.8
spread of the group means                             45.1          19.9
====================================  ==============  ============  ============

The flat timing of run R11 in the ``func`` mode (``flow/flat_timing.tcl``,
one session a corner, as ``make flat-timing`` runs it) gives the same tap
spread, mean insertion, latest register and skew.


4  Budget of a crossing
=======================

Every partition crossing is a short path from a port flop on one side to a
port flop on the other, so its hold check sees the difference of two
insertion delays. The plan allows 27.5 ps for the partitions under 5% OCV
(5% of 275 ps at each end), 20 ps of tap spread and 8 ps of uncertainty,
55.5 ps in all at the slow corner. The terms as measured in run R11 are
listed below. The derate window is a register's late arrival less its
early one, as a mean over the group. A crossing sees about one window,
half of it at each end.

===========================================  ===========  ============  ============
Term                                         Plan, slow   Slow (ps)     Fast (ps)
                                             (ps)
===========================================  ===========  ============  ============
tap spread                                   20           14.6          9.5
register skew within a bank copy                          31.9          21.0
register skew within the compression copy                 26.0          19.1
derate window, banks                         27.5         76.2 to 78.1  45.5 to 46.5
derate window, compression partition                      73.9          44.7
derate window, clusters                                   68.5 to 78.0  41.2 to 45.6
hold uncertainty                             8            8.0           8.0
===========================================  ===========  ============  ============

The plan counted the derate on the partitions' own 275 ps. The check
derates each end from the point where the two clock paths part, at the
centre buffer or a bar end, so both ends carry their derate over most of
the insertion delay. The common path credit takes back the derate on the
common part of the trunk, bar and leg only.

The worst crossing hold path at each corner is broken down below. At the
slow corner it runs from ``u_comp`` (``u_cache.mem_req[195]``) into the
top's ``u_axi_arb.g_entry[0].g_slice[5].bits[10]``, and at the fast corner
from ``u_bank1`` (``u_mem.mem_req[28]``) into
``u_axi_arb.g_entry[2].g_slice[0].bits[28]``.

=================================================  ============  ============
Term                                               Slow (ps)     Fast (ps)
=================================================  ============  ============
capture less launch, midway arrivals               16.2          5.8
derate at the capture register (late less midway)  38.1          22.7
derate at the launch register (midway less early)  36.6          23.1
clock skew seen by the check                       90.9          51.6
common path credit                                 21.3          13.5
hold uncertainty                                   8.0           8.0
clock terms against hold                           77.6          46.1
slack                                              47.0          28.3
=================================================  ============  ============

At the slow corner the worst crossing uses 77.6 ps of clock terms, 22.1 ps
more than the plan's 55.5 ps. The derate covers both whole branches, and
the capture register is clocked 16.2 ps after its launch register, which
lies in the earliest group. Hold repair has covered both corners, and the
margin is wider at the slow corner than at the fast corner.


5  Crossing paths
=================

The ten worst hold paths at the fast corner that start in one of
``u_bank0`` to ``u_bank3``, ``u_comp`` and the top and end in another are
listed below. Each runs from a memory request flop of a bank or of the
compression partition into a request entry of the AXI arbiter in the top.
The clock skew is the capture register's late arrival less the launch
register's early one.

==========  =========  ==========================  ================================================  =========
Slack (ps)  From       Launch register             Capture register in the top                       Skew (ps)
==========  =========  ==========================  ================================================  =========
28.3        u_bank1    ``u_mem.mem_req[28]``       ``u_axi_arb.g_entry[2].g_slice[0].bits[28]``      51.6
28.6        u_comp     ``u_cache.mem_req[153]``    ``u_axi_arb.g_entry[0].g_slice[4].bits[5]``       44.3
28.6        u_bank3    ``u_mem.mem_req[277]``      ``u_axi_arb.g_entry[4].g_slice[7].bits[18]``      58.0
28.6        u_bank3    ``u_mem.mem_req[194]``      ``u_axi_arb.g_entry[4].g_slice[5].bits[9]``       66.4
28.7        u_comp     ``u_cache.mem_req[115]``    ``u_axi_arb.g_entry[0].g_slice[3].bits[4]``       44.6
28.7        u_comp     ``u_cache.mem_req[195]``    ``u_axi_arb.g_entry[0].g_slice[5].bits[10]``      40.4
28.8        u_bank3    ``u_mem.mem_req[67]``       ``u_axi_arb.g_entry[4].g_slice[1].bits[30]``      58.3
28.8        u_bank3    ``u_mem.mem_req[226]``      ``u_axi_arb.g_entry[4].g_slice[6].bits[4]``       64.5
28.9        u_comp     ``u_cache.mem_req[192]``    ``u_axi_arb.g_entry[0].g_slice[5].bits[7]``       43.7
28.9        u_comp     ``u_cache.mem_req[56]``     ``u_axi_arb.g_entry[0].g_slice[1].bits[19]``      51.4
==========  =========  ==========================  ================================================  =========

The worst crossing setup path at the slow corner has 109.3 ps of slack. It
runs from the top's ``u_axi_arb.rd_data[233]`` to ``mem_rd_data_q[233]`` in
``u_bank2``, with the launch clock 82.9 ps later than the capture clock.
Crossings are not the tightest paths of the slice. In the flat timing of
run R11 (``make flat-timing``) the worst hold slack is +5.5 ps at the fast
corner and +23.1 ps at the slow corner, both on the same path in every
bank copy, from ``u_mem.mem_req[319]`` to
``u_mem.g_fill[0].g_beat[1].data[20]``.
The worst setup slack is +15.6 ps at the slow corner, inside a bank's blend
pipe.


6  Hold cells at crossings
==========================

Hold repair names each cell that it inserts ``hold`` and a serial number,
in every level's final netlist and DEF. A hold cell is counted at a
crossing when a register that starts a path into it and a register that
ends a path from it lie in different instances. Of the remaining cells,
those with a top port at either end of their paths are counted at the
ports. The table gives the cells of each level, a bank's for each of its
four copies, in the top of run R11 and the partitions of run R10. Areas
are in um2 and the share is that of the level's cell area, macros left
out.

===============  =========  ==========  =========  =========  =========  ======  ========
Level            Cell area  Hold cells  Hold area  At         Area at    Share   At ports
                                                   crossings  crossings
===============  =========  ==========  =========  =========  =========  ======  ========
``cb_top``       5,426.5    6,326       462.8      1,656      117.1      2.16%   3,699
``cb_bank``      8,514.0    2,516       168.2      548        48.1       0.57%   5
``cb_comp``      4,933.0    1,810       124.2      912        71.2       1.44%   5
slice            44,415.5   18,200      1,259.8    4,760      380.7      0.86%   3,724
===============  =========  ==========  =========  =========  =========  ======  ========

The plan estimated about 400 um2 for one ``HB4xp67`` on each of about
3,900 crossing flops. The crossings take 380.7 um2, 0.86% of the slice's
cell area. In the final netlists, all but 124 of the slice's 18,200 hold
cells are the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, and those 124
are ``BUFx2`` and ``BUFx4`` buffers. In the top, the crossings take
117.1 um2 of the 462.8 um2 of hold cells, the ports take 288.1 um2 and
paths between the top's own registers take 57.6 um2.

The top's hold cells fill 8.53% of its cell area, under the limit of 10%
(``make check-figures``). The scan chains are ordered by cluster and gate,
which keeps hold cells off the scan inputs (*Runs R5 to R8: the top's hold
cells*, section 3).


7  Useful skew at the macros
============================

Each macro has a dedicated clock buffer beside its clock pins, fed from the
level of the partition's tree that clocks it at least 40 ps ahead of the
mean of the partition's registers at the slow corner. The specification
sizes this early clock at about 36 ps at the fast corner, from the macros'
hold on their write inputs (*Sassolungo-CB specification*, section 4). The
table below gives how far each macro clock pin (``rclk`` and ``wclk``) is
clocked ahead of the mean of the registers of its partition copy in run
R10. The macros' timing view is typical only, so these figures are
estimates.

==============================  ====  ======================  ======================
Level                           Pins  Slow, min / mean / max  Fast, min / mean / max
                                      (ps)                    (ps)
==============================  ====  ======================  ======================
``cb_bank``, 2 macros a copy    16    56.9 / 62.3 / 67.7      29.4 / 34.1 / 38.8
``cb_comp``, 5 macros           10    43.7 / 63.2 / 76.3      24.4 / 35.6 / 43.3
==============================  ====  ======================  ======================

The early clock is set inside the partition, so it is the same in all four
bank copies. At the fast corner the bank's ``g_way[0]`` macro is clocked
29.4 to 29.9 ps early, about 6 ps short of the 36 ps, and the compression
partition's ``g_fmask[2]`` and ``g_fmask[3]`` FMask macros are clocked
24.4 to 26.5 ps early, 9.5 to 11.6 ps short. The flat hold check passes at
the fast corner (section 5), so the hold cells at their inputs cover the
rest.


8  Clock gates and insertion delay
==================================

The table below compares the mean arrival of the registers behind a clock
gate with that of the ungated registers of the same level, in the top of
run R11 and the partitions of run R10, and gives how far ahead of its
registers a gate's own clock pin is clocked.
The bank copies differ from ``u_bank0`` by less than 0.2 ps in any column.

===========  =====  =========  =========  =============  =============  ===========  ===========
Level        Gates  Gated      Ungated    Gated less     Gated less     Gate ahead,  Gate ahead,
                    registers  registers  ungated, slow  ungated, fast  slow (ps)    fast (ps)
                                          (ps)           (ps)
===========  =====  =========  =========  =============  =============  ===========  ===========
top          163    5,322      3,364      9.3            5.8            74.6         45.4
``u_bank0``  162    6,520      4,579      6.7            3.1            77.3         43.5
``u_comp``   160    3,704      2,884      0.6            -0.4           66.1         37.5
===========  =====  =========  =========  =============  =============  ===========  ===========

The gates add 9.3 ps or less to the mean insertion delay of their
registers, within the 10 ps to which the flow balances them. A gate's
clock pin is clocked 66 to 77 ps before its registers at the slow corner,
and its enable must settle by then, so the enable path has that much less
time than a path between registers.


9  Integration
==============

An integrator must keep the conditions below, under which the figures of
this note were measured.

* ``clk`` is driven as the constraints take it, by ``BUFx2_ASAP7_75t_L`` or
  a stronger driver. In run R11 the pin sees a slew of 21.1 ps at the slow
  corner and 11.5 ps at the fast corner, with a load of 2.7 fF (slow) and
  3.2 fF (fast), which is the root buffer's input and its wire. The
  slowest clock pin inside the slice, that of the bank register
  ``u_pipe.mask_q[45]``, sees 64.8 ps at the slow corner.
* The port budgets count from the mean arrival at the registers, so the
  chip's timing of the slice's ports must include the mean insertion delay
  of 559.0 ps (slow) and 346.1 ps (fast).
* The taps are balanced on the routed top at both corners. Any change to
  the top's routing or cells near the tree must be followed by the repair
  stage's tap measurement, and the tap spread must stay at most 20 ps at
  both corners.
* The slice is timed at SS, 0.63 V, 100 C for setup and hold and at FF for
  hold, with 5% OCV on cells and nets, 28 ps and 8 ps of uncertainty, and
  a 10% derate on the typical-only macro views. A chip analysis with a
  smaller derate or without common path credit changes the crossing
  margins of section 4.


10  Not measured
================

The clocking figures were read in the ``func`` mode only. The flat timing
of run R11 in the ``shift`` mode gives the same tap spread, insertion and
skew, and hold slacks of +23.1 ps (slow) and +5.5 ps (fast). The typical
corner was not read. The crossing search takes the 200 worst paths through
the input pins and through the output pins of each partition copy, so the
ten paths of section 5 are the worst among those. The hold cells at
crossings count a cell where any one path through it crosses, and a cell
can also serve paths within one level. Hold paths into the macros were not
listed apart. Of the sign-off command, only the top's crossing, electrical
and slack checks were run on run R11.
