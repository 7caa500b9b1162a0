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
specification*, sections 4 and 7. This note describes the tree as it was
built in run R6 and gives its measured figures.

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
length. In run R6 the monitor's keep-out lies east of the east leg, and
neither leg moved.

The elements of the tree are listed below, with their positions in run R6
on the 393.4 x 302.7 um die (from the router's log of the top's tree stage,
``make top-cts``).

==================  ====================  ==============================================
Element             Cell                  Position in run R6 (um)
==================  ====================  ==============================================
clock pin           port                  x = 196.7, y = 302.6
root buffer         BUFx24_ASAP7_75t_L    4 um below the pin
centre buffer       BUFx24_ASAP7_75t_L    x = 196.7, y = 151.2
bar end buffers     BUFx24_ASAP7_75t_L    x = 98.4 and 295.1, y = 151.2
partition taps      BUFx12_ASAP7_75t_L    2.5 um outside each partition's clock pin
leg end taps        BUFx12_ASAP7_75t_L    y = 290.1 (NW, NE) and 12.4 (SW, SE)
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
are then padded with ``BUFx4`` buffers between the tap and its load until
their mean arrival at the slow corner, midway between early and late, comes
within 10 ps of the latest group. A partition's group counts its pin's
arrival plus the partition's own latency. The repair stage on the routed top
measures the taps again on extracted wires at both corners and gives every
tap that is more than 8 ps early a chain of one to four delay buffers,
timed on those wires.

The taps are listed below with their pad buffers (router's log of ``make
top-cts``) and their output arrival (``make clock-note``) in run R6. In the
repair stage of R6, taps u_comp,
NW, NE, SW, SE and E each gained one ``BUFx6f`` in front, and the spread on
the top's own wires went from 15.1 ps to 13.1 ps at the slow corner and
from 4.5 ps to 10.1 ps at the fast corner (router's log of ``make
top-eco``).

=========  =================================  ===========  ============  ============
Tap        Place                              Pad buffers  Output, slow  Output, fast
                                                           (ps)          (ps)
=========  =================================  ===========  ============  ============
u_bank0    beside bank 0's clock pin          0            281.0         178.1
u_bank1    beside bank 1's clock pin          0            277.1         177.9
u_bank2    beside bank 2's clock pin          0            281.0         178.2
u_bank3    beside bank 3's clock pin          0            275.1         176.0
u_comp     beside the compression pin         3            282.7         182.9
NW         export strip, west leg             4            285.4         185.7
NE         export strip, east leg             7            282.1         186.2
SW         AXI strip, west leg                4            285.2         185.5
SE         AXI strip, east leg                8            281.6         185.7
W          west bar end                       3            277.9         176.0
E          east bar end                       4            288.3         183.7
spread                                                     13.2          10.2
=========  =================================  ===========  ============  ============

The compression partition's pad buffers stand between its tap and its
clock pin, so its pin is clocked at 359.2 ps at the slow corner and
227.2 ps at the fast corner, while the banks' pins are clocked at their
tap's arrival.

1.4  Clock gates
----------------

Registers that share a load enable are clocked through an
``ICGx1_ASAP7_75t_L`` in the wrapper ``cb_clock_gate`` (*Sassolungo-CB
specification*, section 4.1). The tree builder balances a gate's branch
only coarsely, so the flow brings every gate's registers within 10 ps of
the ungated registers of its tap or partition. A late branch moves the
gate's clock pin up the tree, and an early one gets up to six ``BUFx4``
buffers behind the gate. Run R6 has 163 gates in the top, 162 in each bank
and 160 in the compression partition.


2  Measurement
==============

Unless a table names another source, every figure was printed by
``make clock-note`` on run R6. Run R6 was built from the RTL and flow of
commit 8698ecc, and all three levels were routed in that run. The figures are read in the router in one session a corner, in the
``func`` mode, with both partitions' netlists read below their instances
and each copy's own extracted parasitics, as in the flat timing. The slow
corner is SS, 0.63 V, 100 C and the fast corner is FF. The constraints
apply 5% OCV on cells and nets and 28 ps (setup) and 8 ps (hold) of
uncertainty.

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
u_bank0    11,099     281.0         282.1         563.1         348.8
u_bank1    11,099     277.1         282.0         559.2         348.5
u_bank2    11,099     281.0         282.3         563.3         349.1
u_bank3    11,099     275.1         282.0         557.2         346.6
u_comp     6,840      359.2         230.5         589.7         366.1
NW         1,268      285.4         273.0         558.4         348.1
NE         446        282.1         286.5         568.7         353.0
SW         1,125      285.2         270.9         556.2         342.6
SE         94         281.6         290.5         572.1         355.0
W          4,502      277.9         285.4         563.3         342.2
E          1,251      288.3         310.3         598.6         365.9
=========  =========  ============  ============  ============  ============

The plan splits the 595 ps into 320 ps in the top and 275 ps in a
partition. The banks come out at about 280 ps on each side, and the
compression partition, whose tree is shallower, is padded ahead of its pin.
Cluster E is the latest group, 35 to 41 ps after the banks at the slow
corner and 17 to 19 ps after them at the fast corner.

The figures against the specification's limits are given below. The
limits are set at the slow corner.

====================================  ==============  ============  ============
Figure                                Limit           Slow (ps)     Fast (ps)
====================================  ==============  ============  ============
tap-to-tap spread                     at most 20 ps   13.2          10.2
mean insertion delay, 59,922 flops    at most 595 ps  564.9         350.2
latest register                                       615.0         382.3
register skew across the hierarchy    at most 100 ps  68.5          47.5
spread of the group means                             42.5          23.9
====================================  ==============  ============  ============

The flat timing of run R6 in the ``func`` mode (``flow/flat_timing.tcl``,
one session a corner, as ``make flat-timing`` runs it) gives the same tap
spread, mean insertion and skew.


4  Budget of a crossing
=======================

Every partition crossing is a short path from a port flop on one side to a
port flop on the other, so its hold check sees the difference of two
insertion delays. The plan allows 27.5 ps for the partitions under 5% OCV
(5% of 275 ps at each end), 20 ps of tap spread and 8 ps of uncertainty,
55.5 ps in all at the slow corner. The terms as measured are listed below.
The derate window is a register's late arrival less its early one, as a
mean over the group. A crossing sees about one window, half of it at each
end.

===========================================  ===========  ============  ============
Term                                         Plan, slow   Slow (ps)     Fast (ps)
                                             (ps)
===========================================  ===========  ============  ============
tap spread                                   20           13.2          10.2
register skew within a bank copy                          28.1          16.9
register skew within the compression copy                 25.2          21.1
derate window, banks                         27.5         76.4 to 77.0  45.6 to 46.0
derate window, compression partition                      80.6          47.9
derate window, clusters                                   70.8 to 82.3  42.9 to 48.6
hold uncertainty                             8            8.0           8.0
===========================================  ===========  ============  ============

The plan counted the derate on the partitions' own 275 ps. The check
derates each end from the point where the two clock paths part, at the
centre buffer or a bar end, so both ends carry their derate over most of
the insertion delay. The common path credit takes back the derate on the
shared part of the trunk, bar and leg only.

The worst crossing hold path at each corner is broken down below. At the
slow corner it runs from ``u_bank1`` (``u_mem.mem_req[57]``) into cluster
E's arbiter entries, and at the fast corner from ``u_bank3``
(``u_mem.mem_req[64]``) into the arbiter.

=================================================  ============  ============
Term                                               Slow (ps)     Fast (ps)
=================================================  ============  ============
capture less launch, midway arrivals               56.5          17.6
derate at the capture register (late less midway)  41.7          24.4
derate at the launch register (midway less early)  35.8          21.6
clock skew seen by the check                       133.9         63.5
common path credit                                 21.7          14.2
hold uncertainty                                   8.0           8.0
clock terms against hold                           120.2         57.3
slack                                              47.9          26.9
=================================================  ============  ============

At the slow corner the crossing uses 120.2 ps of clock terms against the
plan's 55.5 ps, because cluster E's lateness adds to the tap spread and the
derate covers both whole branches. Hold repair has covered it, and the
margin is wider there than at the fast corner.


5  Crossing paths
=================

The ten worst hold paths at the fast corner that start in one of
``u_bank0`` to ``u_bank3``, ``u_comp`` and the top and end in another are
listed below. Each runs from a bank's memory request flop into a request
entry of the AXI arbiter in the top. The clock skew is the capture
register's late arrival less the launch register's early one.

==========  =========  ==========================  ================================================  =========
Slack (ps)  From       Launch register             Capture register in the top                       Skew (ps)
==========  =========  ==========================  ================================================  =========
26.9        u_bank3    ``u_mem.mem_req[64]``       ``u_axi_arb.g_entry[4].g_slice[1].bits[27]``      63.5
27.2        u_bank3    ``u_mem.mem_req[127]``      ``u_axi_arb.g_entry[4].g_slice[3].bits[16]``      59.7
27.4        u_bank3    ``u_mem.mem_req[115]``      ``u_axi_arb.g_entry[4].g_slice[3].bits[4]``       61.8
27.7        u_bank1    ``u_mem.mem_req[139]``      ``u_axi_arb.g_entry[2].g_slice[3].bits[28]``      53.7
27.7        u_bank1    ``u_mem.mem_req[288]``      ``u_axi_arb.g_entry[2].g_slice[7].bits[29]``      67.6
27.8        u_bank1    ``u_mem.mem_req[219]``      ``u_axi_arb.g_entry[2].g_slice[5].bits[34]``      64.7
27.9        u_bank3    ``u_mem.mem_req[247]``      ``u_axi_arb.g_entry[4].g_slice[6].bits[25]``      70.4
27.9        u_bank2    ``u_mem.mem_req[251]``      ``u_axi_arb.g_entry[3].g_slice[6].bits[29]``      38.5
27.9        u_bank3    ``u_mem.mem_req[92]``       ``u_axi_arb.g_entry[4].g_slice[2].bits[18]``      70.0
27.9        u_bank2    ``u_mem.mem_req[95]``       ``u_axi_arb.g_entry[3].g_slice[2].bits[21]``      38.0
==========  =========  ==========================  ================================================  =========

The worst crossing setup path at the slow corner has 74.6 ps of slack. It
runs from the top's ``u_axi_arb.rd_data[100]`` to ``mem_rd_data_q[100]`` in
``u_bank3``, with the launch clock 72.5 ps later than the capture clock.
Crossings are not the tightest paths of the slice. In the flat timing of
run R6 the worst hold slack is +8.2 ps at the fast corner, inside a bank,
and +22.7 ps at the slow corner, from the register port input
``reg_wdata[4]``. The worst
setup slack is +13.7 ps at the slow corner, inside a bank's blend pipe.


6  Hold cells at crossings
==========================

Hold repair names each cell that it inserts ``hold`` and a serial number,
in every level's final netlist and DEF. A hold cell is counted at a
crossing when a register that starts a path into it and a register that
ends a path from it lie in different instances. Of the remaining cells,
those with a top port at either end of their paths are counted at the
ports. The table gives the cells of each level, a bank's for each of its
four copies, in run R6. Areas are in um2 and the share is that of the
level's cell area, macros left out.

===============  =========  ==========  =========  =========  =========  ======  ========
Level            Cell area  Hold cells  Hold area  At         Area at    Share   At ports
                                                   crossings  crossings
===============  =========  ==========  =========  =========  =========  ======  ========
``cb_top``       5,596.5    9,491       682.8      1,435      103.4      1.85%   3,246
``cb_bank``      8,594.4    3,094       201.2      827        66.3       0.77%   6
``cb_comp``      5,083.2    1,760       119.7      732        58.8       1.16%   5
slice            45,057.3   23,627      1,607.3    5,475      427.4      0.95%   3,275
===============  =========  ==========  =========  =========  =========  ======  ========

The plan estimated about 400 um2 for one ``HB4xp67`` on each of about
3,900 crossing flops. The crossings take 427.4 um2, 0.95% of the slice's
cell area, and most hold cells of run R6 are the kit's ``HB1xp67`` to
``HB4xp67`` delay cells. In the top, the crossings take 103.4 um2 of the
682.8 um2 of hold cells, the ports take 265.3 um2 and paths between the
top's own registers take 314.1 um2. The top's hold cells fill 12.2% of its
cell area against the limit of 10% (``make check-hold-area``), which the
crossings alone do not cause.


7  Useful skew at the macros
============================

Each macro has a dedicated clock buffer beside its clock pins, fed from the
level of the partition's tree that clocks it at least 40 ps ahead of the
mean of the partition's registers at the slow corner. The specification
sizes the lead at about 36 ps at the fast corner, from the macros' hold on
their write inputs (*Sassolungo-CB specification*, section 4). The lead of
each macro clock pin (``rclk`` and ``wclk``) over the mean of the registers
of its partition copy is given below. The macros' timing view is typical
only, so these figures are estimates.

==============================  ====  ======================  ======================
Level                           Pins  Slow, min / mean / max  Fast, min / mean / max
                                      (ps)                    (ps)
==============================  ====  ======================  ======================
``cb_bank``, 2 macros a copy    16    55.8 / 58.5 / 61.2      33.6 / 35.4 / 37.2
``cb_comp``, 5 macros           10    58.7 / 63.3 / 67.0      29.9 / 35.4 / 39.6
==============================  ====  ======================  ======================

The lead is set inside the partition, so it is the same in all four bank copies.
The compression partition's CMask macro and its second FMask macro lead by
about 30 ps at the fast corner, about 6 ps short of the 36 ps. The flat
hold check passes at the fast corner (section 5), so the hold cells at
their inputs cover the rest.


8  Clock gates and insertion delay
==================================

The table below compares the mean arrival of the registers behind a clock
gate with that of the ungated registers of the same level, and gives how
far ahead of its registers a gate's own clock pin is clocked. The bank
copies differ from ``u_bank0`` by less than 0.2 ps in any column.

===========  =====  =========  =========  =============  =============  ===========  ===========
Level        Gates  Gated      Ungated    Gated less     Gated less     Gate ahead,  Gate ahead,
                    registers  registers  ungated, slow  ungated, fast  slow (ps)    fast (ps)
                                          (ps)           (ps)
===========  =====  =========  =========  =============  =============  ===========  ===========
top          163    5,322      3,364      4.9            3.3            76.5         46.0
``u_bank0``  162    6,520      4,579      1.8            0.8            84.8         48.4
``u_comp``   160    3,896      2,944      2.6            1.5            71.2         41.2
===========  =====  =========  =========  =============  =============  ===========  ===========

The gates add 5 ps or less to the mean insertion delay of their registers,
within the 10 ps to which the flow balances them. A gate's clock pin is
clocked 71 to 85 ps before its registers at the slow corner, and its enable
must settle by then, so the enable path has that much less time than a
path between registers.


9  Integration
==============

An integrator must keep the conditions below, under which the figures of
this note were measured.

* ``clk`` is driven as the constraints take it, by ``BUFx2_ASAP7_75t_L`` or
  a stronger driver. In run R6 the pin sees a slew of 21.1 ps at the slow
  corner and 11.5 ps at the fast corner, with a load of 2.7 fF (slow) and
  3.2 fF (fast), which is the root buffer's input and its wire. The
  slowest clock pin inside the slice, a bank macro's ``rclk``, sees 51.3 ps
  at the slow corner.
* The port budgets count from the mean arrival at the registers, so the
  chip's timing of the slice's ports must include the mean insertion delay
  of 564.9 ps (slow) and 350.2 ps (fast).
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

The ``shift`` mode and the typical corner were not read for this note. The
crossing search takes the 200 worst paths through the input pins and
through the output pins of each partition copy, so the ten paths of
section 5 are the worst among those. The hold cells at crossings count a
cell where any one path through it crosses, and a cell can also serve paths
within one level. Hold paths into the macros were not listed apart. The
sign-off command was not run on run R6.
