..
   ==========================================================================
   top-clock.rst
   Run T1: the top's cluster padding and routed tap balance
   ==========================================================================

=====================================================
Run T1: cluster padding and routed tap balance
=====================================================

1  Cause
========

Run G2 missed two clock figures on the routed top. Its taps spread 25.8 ps
at the slow corner and 20.2 ps at the fast one, against 20 ps, and flat
setup at the slow corner was -9.5 ps on ``ex_color`` into the export
stage's first registers, while the top's own timing passed there.

The setup miss started in the padding of the top's register clusters. Each
cluster was padded until its late arrival met the partition pin's late
arrival plus the partitions' own latency. That latency is a mean midway
between early and late arrival, while a cluster's late arrival carries the
5% late derate over the whole path. The clusters therefore ended 20 to
40 ps ahead of the partitions' registers, and the port budgets, which
count from the register nearest the mean arrival, took a reference about
25 ps later in the flat slice than in the top's own timing. The flat
probe of run G2 shows the gap at the slow corner:

===========================  ==============  ==============
Registers                    G2 (ps)         T1 (ps)
===========================  ==============  ==============
cluster W (3,865)            506.7           555.5
cluster SW (1,321)           498.7           550.7
export ``e0_color`` (512)    530.2           552.8
bank 0 (11,099)              539.6           559.2
compression partition        544.2           549.5
mean over 59,922             540.3           555.0
===========================  ==============  ==============

The clusters track the corners as the partitions do. The export registers
sat 10.1 ps before the flat mean at the slow corner and 7.2 ps before it
at the fast one. The swing of about 100 ps between the corners seen
against the reference comes from comparing the reference's late arrival
with the register's early one for setup, and the reverse for hold, each
with 5% derate on about 550 ps (slow) or 335 ps (fast) and no
reconvergence credit on an input delay.

The repair stage balanced the routed taps by one 18 ps delay buffer for
every whole step of a tap's gap at the slow corner. Taps NE and SE took
two buffers each and arrived 10 ps after the next tap.

2  Fix
======

The padding compares every tap's registers midway between early and late
arrival at the slow corner, partitions with their pin's midway arrival
plus their latency, and prints the fast corner beside it. At the tree
stage the clusters came to 529.4 to 543.6 ps against the partitions'
522.7 to 533.1 ps.

The repair stage measures the taps midway at both corners on the
extracted wires. For each tap more than 8 ps early it times chains of one
to four delay buffers, the last one of five drive strengths, keeps the
chain nearest the latest tap at both corners, and leaves the tree stage's
delay buffers in place. A second step, which trimmed the routed chains
behind their first buffer, was tried once and dropped: it predicted
taps within 8 ps and took the slow spread from 9.5 ps to 15.3 ps after
its own route.

.. code-block:: text

   Routed tap spread 39.3 / 24.0 ps (slow fast)
   Tap htree_tap_NE: 2 delay buffers, the last BUFx6f_ASAP7_75t_L, 0.8 ps from the latest
   Tap htree_tap_E: 1 delay buffers, the last BUFx4_ASAP7_75t_L, 9.1 ps from the latest
   After repair: setup 38.8 ps, hold 14.7 ps
   Tap spread after repair 9.5 / 9.0 ps (slow fast)

3  Results
==========

Run T1 rebuilt the top from the placed database of run G2 (its synthesis
and placement came out identical) with the partitions of run G2. The
table below compares the two runs, flat figures from ``make flat-timing``
and ``make check-clock-tree``.

===============================  ======================  ======================
Figure                           G2                      T1
===============================  ======================  ======================
top setup / hold, repair stage   +25.6 / +13.2 ps        +38.8 / +14.7 ps
flat setup func slow (TNS)       -9.5 ps (-741.6 ps)     +17.0 ps (0)
flat hold func slow / fast       +22.4 / +0.3 ps         +22.4 / +7.5 ps
flat setup func fast             +206.8 ps               +228.3 ps
flat setup / hold shift slow     +2,413.5 / +22.4 ps     +2,778.3 / +22.4 ps
flat setup / hold shift fast     +3,679.5 / +0.3 ps      +3,851.3 / +7.5 ps
tap spread slow / fast           25.8 / 20.2 ps          9.5 / 9.0 ps
mean insertion delay slow        540.3 ps                555.0 ps
register skew slow / fast        83.1 / 57.9 ps          43.9 / 37.5 ps
top hold-buffer area             17.77% (13,317 cells)   17.00% (12,802 cells)
===============================  ======================  ======================

The worst flat setup path now lies inside bank 1's blend multiplier, and
the ``ex_color`` paths carry four to seven hold buffers where they carried
ten or eleven.

4  Open
=======

The top's hold-buffer area stays at 17.0% against 10%. Of its 12,802 hold
cells, about 5,600 sit on the 608 export inputs, about 3,150 on the AXI
inputs and about 2,600 on paths between the top's own registers. An input
at 0 ps minimum delay needs about 50 ps of path at the fast corner against
the register's late arrival, most of it the 5% derate on both sides, and
the repair builds that from ``BUFx2`` cells. This is not mended.

The compression partition and the banks were not rebuilt. No sign-off
run, hand-off read-back or GDS check was made on T1, and the own figures
other than hold-buffer area were not repeated.
