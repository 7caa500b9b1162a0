..
   ==========================================================================
   top-hold.rst
   Runs R5 to R8: the top's hold cells
   ==========================================================================

======================================
Runs R5 to R8: the top's hold cells
======================================

1  Cause
========

Run R5 rebuilt every level from the RTL of commit c28750b with the supply
grid of section 8 of *Sassolungo-CB specification*. The top's hold cells
came to 16.72% of its cell area (12,300 cells), against the limit of 10%,
while the bank and the compression partition stayed near 3%. Two causes
were found by reading the hold cells' masters and the paths they sit on.

Hold repair was free to take any flavour, and it chose RVT buffers
(``BUFx2_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R``) ahead of the LVT delay
cells that the flow frees for it. An LVT ``HB4xp67`` gives about 30 ps at
the fast corner for 0.102 um2, where an RVT ``BUFx2`` gives about 15 ps
for 0.073 um2. The same repair of the top's tree stage, with its hold
cells taken out and run again, gave the figures below.

====================================  ===========  ===========
Hold repair of the tree stage (R5)    Cells        Area (um2)
====================================  ===========  ===========
every flavour                         6,986        555.5
LVT alone                             3,513        301.3
====================================  ===========  ===========

The second cause was the scan chains. They are stitched by location after
global placement, before the tree exists. At the tree stage a register
joins the nearest cluster tap, but a gated register follows its gate, and
61% of the top's registers are gated. A chain link between two clusters
parts from its partner at the H bar, and the 5% derates on the two
branches below it cost such a shift path about 30 ps of hold at the fast
corner. A hold path of run R6, from the export stage's registers (cluster
NE) into the skid buffer (cluster NW), reads:

.. code-block:: text

   330.7 ^ u_export.e0_color[452]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   371.1 v u_export.e0_color[452]$_DFF_P_/QN
   408.3 v hold11768/Y (HB4xp67_ASAP7_75t_L)
   372.8 ^ u_export.g_skid[1].stored[207]$_DFF_P_/CLK
     8.0   clock uncertainty
    -8.6   clock reconvergence pessimism

Sorted by the paths they lie on, R6's hold cells stood 3,969 on scan
inputs, 3,218 behind input ports, 1,434 behind partition outputs and 870
on other paths.

2  Fix
======

Hold repair is given the LVT cells alone (``repair_both`` in the flow's
set-up), which also lowered the partitions' hold cells (run R6). At the
top's tree stage, once every register has its tap, each chain is
reordered cluster by cluster and, within a cluster, branch by branch
(gate by gate), keeping its flops, its ends and its old order within a
branch (run R7 by cluster, run R8 by branch). The tree stage reported:

.. code-block:: text

   Scan chains: 945 links between clusters before, 9 after, 37 buffers removed

3  Results
==========

The table below gives the top's figures of each run, from ``make
check-figures`` and the repair stage's log. Flat figures are from ``make
flat-timing``.

===============================  ==========  ==========  ==========  ==========
Figure                           R5          R6          R7          R8
===============================  ==========  ==========  ==========  ==========
top hold cells                   12,300      9,491       7,380       5,863
top hold-cell area               16.72%      12.20%      9.52%       8.02%
hold cells on scan inputs        n/a         3,969       2,266       262
tree stage hold cells            6,407       3,671       2,605       2,230
repair stage hold cells          5,857       5,799       4,771       3,629
top setup slow (ps)              +29.5       +8.8        +32.8       +25.9
top hold slow (ps)               +30.0       +24.8       +20.7       +15.9
top hold fast (ps)               +9.0        +4.1        +13.4       +5.2
===============================  ==========  ==========  ==========  ==========

The bank's and the compression partition's hold cells fell from 3.09% and
3.23% (R5) to 2.34% and 2.35% (R6), and their layouts did not change after
R6.

4  Open
=======

Of R8's 5,863 hold cells, 2,736 stand behind input ports and 1,725 behind
partition outputs. An input port is timed from the register nearest the
mean clock arrival with no reconvergence credit, so its capture register's
late arrival needs about 35 ps of path at the fast corner. These were not
changed. The repair stage adds more than half of the top's hold cells,
because the routed taps spread 26.8 ps at the slow corner before the
stage balances them again.
