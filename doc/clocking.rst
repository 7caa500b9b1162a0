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
built in run R8 and gives its measured figures.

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
length. In run R8 the monitor's keep-out lies east of the east leg, and
neither leg moved.

The elements of the tree are listed below, with their positions in run R8
on the 393.4 x 302.7 um die (from the router's log of the top's tree stage,
``make top-cts``).

==================  ====================  ==============================================
Element             Cell                  Position in run R8 (um)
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
top-cts``) and their output arrival (``make clock-note``) in run R8. In the
repair stage of R8, every tap except u_comp gained one delay buffer in
front (``BUFx2`` to ``BUFx6f``), and the spread on the top's own wires went
from 26.8 ps to 7.0 ps at the slow corner and from 14.4 ps to 6.3 ps at the
fast corner (router's log of ``make top-eco``).

=========  =================================  ===========  ============  ============
Tap        Place                              Pad buffers  Output, slow  Output, fast
                                                           (ps)          (ps)
=========  =================================  ===========  ============  ============
u_bank0    beside bank 0's clock pin          0            295.9         186.7
u_bank1    beside bank 1's clock pin          0            293.4         187.1
u_bank2    beside bank 2's clock pin          0            295.4         186.4
u_bank3    beside bank 3's clock pin          0            293.2         186.0
u_comp     beside the compression pin         2            290.5         187.7
NW         export strip, west leg             4            289.1         187.9
NE         export strip, east leg             7            290.2         191.0
SW         AXI strip, west leg                4            289.7         188.4
SE         AXI strip, east leg                8            289.0         189.9
W          west bar end                       3            293.4         184.7
E          east bar end                       4            292.8         186.4
spread                                                     6.9           6.3
=========  =================================  ===========  ============  ============

The compression partition's pad buffers stand between its tap and its
clock pin, so its pin is clocked at 342.5 ps at the slow corner and
217.8 ps at the fast corner, while the banks' pins are clocked at their
tap's arrival.

1.4  Clock gates
----------------

Registers that share a load enable are clocked through an
``ICGx1_ASAP7_75t_L`` in the wrapper ``cb_clock_gate`` (*Sassolungo-CB
specification*, section 4.1). The tree builder balances a gate's branch
only coarsely, so the flow brings every gate's registers within 10 ps of
the ungated registers of its tap or partition. A late branch moves the
gate's clock pin up the tree, and an early one gets up to six ``BUFx4``
buffers behind the gate. Run R8 has 163 gates in the top, 162 in each bank
and 160 in the compression partition.


2  Measurement
==============

Unless a table names another source, every figure was printed by
``make clock-note`` on run R8. Every level was built from the RTL of commit
c28750b. In run R8 the top was placed and routed again with the flow of
commit 8c7db46, which orders the top's scan chains by cluster and then by
clock gate once the taps are known. The partitions are the layouts of run
R6 (flow of commit 8698ecc), unchanged since. The figures are read in the
router in one session a corner, in the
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
u_bank0    11,099     295.9         282.1         578.0         357.4
u_bank1    11,099     293.4         282.0         575.5         357.7
u_bank2    11,099     295.4         282.2         577.6         357.2
u_bank3    11,099     293.2         282.0         575.3         356.7
u_comp     6,840      342.5         230.3         572.8         356.6
NW         1,268      289.1         271.3         560.4         349.3
NE         446        290.2         285.5         575.7         357.6
SW         1,125      289.7         271.7         561.4         346.4
SE         94         289.0         292.0         581.0         359.9
W          4,502      293.4         286.5         579.9         352.7
E          1,251      292.8         300.3         593.1         362.2
=========  =========  ============  ============  ============  ============

The plan splits the 595 ps into 320 ps in the top and 275 ps in a
partition. The banks come out at 293 to 296 ps in the top and 282 ps
inside, so the top stays 24 to 27 ps under its share while the bank's tree
is 7 ps over its own. The compression partition, whose tree is shallower,
is padded ahead of its pin. Cluster E is the latest group at both corners,
15.1 to 17.8 ps after the banks at the slow corner and 4.5 to 5.5 ps after
them at the fast corner.

The figures against the specification's limits are given below. The
limits are set at the slow corner.

====================================  ==============  ============  ============
Figure                                Limit           Slow (ps)     Fast (ps)
====================================  ==============  ============  ============
tap-to-tap spread                     at most 20 ps   6.9           6.3
mean insertion delay, 59,922 flops    at most 595 ps  576.1         356.6
latest register                                       605.3         376.3
register skew across the hierarchy    at most 100 ps  53.7          36.2
spread of the group means                             32.7          15.8
====================================  ==============  ============  ============

The flat timing of run R8 in the ``func`` mode (``flow/flat_timing.tcl``,
one session a corner, as ``make flat-timing`` runs it) gives the same tap
spread, mean insertion, latest register and skew.


4  Budget of a crossing
=======================

Every partition crossing is a short path from a port flop on one side to a
port flop on the other, so its hold check sees the difference of two
insertion delays. The plan allows 27.5 ps for the partitions under 5% OCV
(5% of 275 ps at each end), 20 ps of tap spread and 8 ps of uncertainty,
55.5 ps in all at the slow corner. The terms as measured in run R8 are
listed below. The derate window is a register's late arrival less its
early one, as a mean over the group. A crossing sees about one window,
half of it at each end.

===========================================  ===========  ============  ============
Term                                         Plan, slow   Slow (ps)     Fast (ps)
                                             (ps)
===========================================  ===========  ============  ============
tap spread                                   20           6.9           6.3
register skew within a bank copy                          28.1          16.9
register skew within the compression copy                 25.2          21.1
derate window, banks                         27.5         78.7 to 79.0  46.9 to 47.0
derate window, compression partition                      78.5          46.7
derate window, clusters                                   71.5 to 78.6  43.2 to 46.2
hold uncertainty                             8            8.0           8.0
===========================================  ===========  ============  ============

The plan counted the derate on the partitions' own 275 ps. The check
derates each end from the point where the two clock paths part, at the
centre buffer or a bar end, so both ends carry their derate over most of
the insertion delay. The common path credit takes back the derate on the
common part of the trunk, bar and leg only.

The worst crossing hold path at each corner is broken down below. At the
slow corner it runs from ``u_bank2`` (``bank_lat_max[0]``) into the top's
``u_regs.bank_lat_in[2][0]``, and at the fast corner from ``u_bank3``
(``u_mem.mem_req[176]``) into the AXI arbiter.

=================================================  ============  ============
Term                                               Slow (ps)     Fast (ps)
=================================================  ============  ============
capture less launch, midway arrivals               -5.5          6.1
derate at the capture register (late less midway)  35.1          23.9
derate at the launch register (midway less early)  37.1          23.9
clock skew seen by the check                       66.6          53.9
common path credit                                 21.5          14.2
hold uncertainty                                   8.0           8.0
clock terms against hold                           53.1          47.7
slack                                              52.1          28.5
=================================================  ============  ============

At the slow corner the worst crossing uses 53.1 ps of clock terms, within
the plan's 55.5 ps, although the derate still covers both whole branches.
Its capture register is clocked 5.5 ps before its launch register, which
takes back part of the derate. Hold repair has covered both corners, and
the margin is wider at the slow corner than at the fast corner.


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
28.5        u_bank3    ``u_mem.mem_req[176]``      ``u_axi_arb.g_entry[4].g_slice[4].bits[28]``      53.9
28.5        u_comp     ``u_cache.mem_req[222]``    ``u_axi_arb.g_entry[0].g_slice[6].bits[0]``       49.2
28.6        u_comp     ``u_cache.mem_req[236]``    ``u_axi_arb.g_entry[0].g_slice[6].bits[14]``      46.4
28.7        u_comp     ``u_cache.mem_req[184]``    ``u_axi_arb.g_entry[0].g_slice[4].bits[36]``      50.3
28.8        u_comp     ``u_cache.mem_req[20]``     ``u_axi_arb.g_entry[0].g_slice[0].bits[20]``      51.8
28.8        u_bank3    ``u_mem.mem_req[218]``      ``u_axi_arb.g_entry[4].g_slice[5].bits[33]``      57.8
28.8        u_bank2    ``u_mem.mem_req[83]``       ``u_axi_arb.g_entry[3].g_slice[2].bits[9]``       42.7
28.8        u_bank3    ``u_mem.mem_req[310]``      ``u_axi_arb.g_entry[4].g_slice[8].bits[14]``      63.2
28.9        u_comp     ``u_cache.mem_req[234]``    ``u_axi_arb.g_entry[0].g_slice[6].bits[12]``      46.4
29.0        u_comp     ``u_cache.mem_req[218]``    ``u_axi_arb.g_entry[0].g_slice[5].bits[33]``      48.1
==========  =========  ==========================  ================================================  =========

The worst crossing setup path at the slow corner has 93.6 ps of slack. It
runs from the top's ``u_axi_arb.rd_data[169]`` to ``mem_rd_data_q[169]`` in
``u_bank2``, with the launch clock 87.9 ps later than the capture clock.
Crossings are not the tightest paths of the slice. In the flat timing of
run R8 (``make flat-timing``) the worst hold slack is +8.2 ps at the fast
corner, between two configuration words inside a bank, and +13.2 ps at the
slow corner, from the register port input ``reg_addr[6]``. The worst setup
slack is +13.7 ps at the slow corner, inside a bank's blend pipe.


6  Hold cells at crossings
==========================

Hold repair names each cell that it inserts ``hold`` and a serial number,
in every level's final netlist and DEF. A hold cell is counted at a
crossing when a register that starts a path into it and a register that
ends a path from it lie in different instances. Of the remaining cells,
those with a top port at either end of their paths are counted at the
ports. The table gives the cells of each level, a bank's for each of its
four copies, in run R8. Areas are in um2 and the share is that of the
level's cell area, macros left out.

===============  =========  ==========  =========  =========  =========  ======  ========
Level            Cell area  Hold cells  Hold area  At         Area at    Share   At ports
                                                   crossings  crossings
===============  =========  ==========  =========  =========  =========  ======  ========
``cb_top``       5,339.8    5,863       428.3      1,725      117.2      2.20%   2,940
``cb_bank``      8,594.4    3,094       201.2      827        66.3       0.77%   6
``cb_comp``      5,083.2    1,760       119.7      732        58.8       1.16%   5
slice            44,800.6   19,999      1,352.8    5,765      441.2      0.98%   2,969
===============  =========  ==========  =========  =========  =========  ======  ========

The plan estimated about 400 um2 for one ``HB4xp67`` on each of about
3,900 crossing flops. The crossings take 441.2 um2, 0.98% of the slice's
cell area. In the final netlists of run R8, all but 106 of the slice's
19,999 hold cells are the kit's ``HB1xp67`` to ``HB4xp67`` delay cells. In
the top, the crossings take 117.2 um2 of the 428.3 um2 of hold cells, the
ports take 239.7 um2 and paths between the top's own registers take
71.4 um2.

The top's hold cells fill 8.02% of its cell area, under the limit of 10%
(``make check-figures``). In run R6 they filled 12.2%, and 314.1 um2 of
them lay on paths between the top's own registers. The hold cells on scan
inputs fell from 3,969 in run R6 to 262 in run R8 once the scan chains
were ordered by cluster and gate (*Runs R5 to R8: the top's hold cells*,
section 3).


7  Useful skew at the macros
============================

Each macro has a dedicated clock buffer beside its clock pins, fed from the
level of the partition's tree that clocks it at least 40 ps ahead of the
mean of the partition's registers at the slow corner. The specification
sizes this early clock at about 36 ps at the fast corner, from the macros' hold on
their write inputs (*Sassolungo-CB specification*, section 4). The table
below gives how far each macro clock pin (``rclk`` and ``wclk``) is clocked
ahead of the mean of the registers of its partition copy in run R8. The macros' timing view is
typical only, so these figures are estimates.

==============================  ====  ======================  ======================
Level                           Pins  Slow, min / mean / max  Fast, min / mean / max
                                      (ps)                    (ps)
==============================  ====  ======================  ======================
``cb_bank``, 2 macros a copy    16    55.8 / 58.5 / 61.2      33.6 / 35.4 / 37.2
``cb_comp``, 5 macros           10    58.7 / 63.3 / 67.0      29.9 / 35.4 / 39.6
==============================  ====  ======================  ======================

The early clock is set inside the partition, so it is the same in all four bank
copies and did not change from run R6. The compression partition's CMask
macro and its second FMask macro are clocked about 30 ps early at the fast corner,
about 6 ps short of the 36 ps. The flat hold check passes at the fast
corner (section 5), so the hold cells at their inputs cover the rest.


8  Clock gates and insertion delay
==================================

The table below compares the mean arrival of the registers behind a clock
gate with that of the ungated registers of the same level in run R8, and
gives how far ahead of its registers a gate's own clock pin is clocked.
The bank copies differ from ``u_bank0`` by less than 0.2 ps in any column.

===========  =====  =========  =========  =============  =============  ===========  ===========
Level        Gates  Gated      Ungated    Gated less     Gated less     Gate ahead,  Gate ahead,
                    registers  registers  ungated, slow  ungated, fast  slow (ps)    fast (ps)
                                          (ps)           (ps)
===========  =====  =========  =========  =============  =============  ===========  ===========
top          163    5,322      3,364      5.7            4.2            73.9         44.5
``u_bank0``  162    6,520      4,579      1.8            0.8            84.8         48.3
``u_comp``   160    3,896      2,944      2.6            1.5            71.2         41.2
===========  =====  =========  =========  =============  =============  ===========  ===========

The gates add 6 ps or less to the mean insertion delay of their registers,
within the 10 ps to which the flow balances them. A gate's clock pin is
clocked 71 to 85 ps before its registers at the slow corner, and its enable
must settle by then, so the enable path has that much less time than a
path between registers.


9  Integration
==============

An integrator must keep the conditions below, under which the figures of
this note were measured.

* ``clk`` is driven as the constraints take it, by ``BUFx2_ASAP7_75t_L`` or
  a stronger driver. In run R8 the pin sees a slew of 21.1 ps at the slow
  corner and 11.5 ps at the fast corner, with a load of 2.7 fF (slow) and
  3.2 fF (fast), which is the root buffer's input and its wire. The
  slowest clock pin inside the slice, a bank macro's ``rclk``, sees 51.3 ps
  at the slow corner.
* The port budgets count from the mean arrival at the registers, so the
  chip's timing of the slice's ports must include the mean insertion delay
  of 576.1 ps (slow) and 356.6 ps (fast).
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
of run R8 in the ``shift`` mode gives the same tap spread, insertion and
skew, and hold slacks of +13.2 ps (slow) and +8.2 ps (fast). The typical
corner was not read. The crossing search takes the 200 worst paths through
the input pins and through the output pins of each partition copy, so the
ten paths of section 5 are the worst among those. The hold cells at
crossings count a cell where any one path through it crosses, and a cell
can also serve paths within one level. Hold paths into the macros were not
listed apart. The sign-off command was not run on run R8.
