..
   ==========================================================================
   first-route.rst
   Runs P8, R1 and S1: placement with repair, first routes, first sign-off
   ==========================================================================

===================================================
Runs P8, R1 and S1: first routes and first sign-off
===================================================

1  Placement with repair (P8)
=============================

The first sign-off attempt on the compression partition failed its
electrical check on 11 ports that the flow had never buffered, and the
top's placed paths were long wires driven by weak cells. The place stage
now buffers the ports and repairs setup before legalization.

========  ==================  ================
Level     WNS before repair   WNS after repair
========  ==================  ================
cb_comp   +2.9 ps             +44.9 ps
cb_bank   -23.9 ps            +46.4 ps
cb_top    -231.9 ps           +21.6 ps
========  ==================  ================

2  Compression partition (R1)
=============================

The first detailed route left markers at the macros' pin edges, where vias
from M5 into the pins crowded the macros' own supply bars, and two address
nets ran along the east pin column on M5 and shorted. M5 is now kept off
each macro's pin column, and the partition routed with no marker in its
first pass. The clock tree reached 219 to 224 ps with 5 ps of skew.

=====================  ==========  ==========
Figure                 Slow        Fast
=====================  ==========  ==========
setup WNS (ps)         +19.7       +196.4
hold WNS (ps)          +28.0       +9.1
=====================  ==========  ==========

The routed area is 7,083 um2 (62%), with 1,819 hold buffers (2.8% of cell
area; 115 of them on scan inputs) and 5.5% SLVT cells.

3  Bank (R1)
============

The bank was congested in the pockets beside its macro pairs, which are
bounded by macros and the die edge and open only to the south. Global
routing counted 1,164 nets through a 25.7 um opening of 1,163 tracks. The
pair channel went from 12 to 18 um and the pockets' density was capped at
40%, which took the congestion estimate from about 3,768 violations to
'will route'. Global routing then passed with no overflow but a tightest
area of 136%, and repair left setup at -149 ps and hold at -24 ps, with
7,014 hold buffers: the macros' write clocks arrive at 356 ps against
146 ps at the flops, because their clock wire reaches from a leaf buffer
into the pair channel. Detailed routing ended after 15 minutes with 732
opens at x 66 to 75 um, y 106 to 111 um. The bank is not routed.

4  Top (R1)
===========

With views taken from the partitions' clock-tree databases, the scripted
H-tree put the taps at 465.8 to 487.2 ps after padding, a spread of
21.4 ps against 20 ps. Global routing stopped with 9 M5 edges short in the
middle channel under the compression partition's south edge, where 869 of
its 978 pins face bank 3's 796 pins, all on M5, across 12 um. The top is
not routed and flat timing has not been run.

5  Sign-off of the compression partition (S1)
=============================================

A whole run of the sign-off command on the routed compression partition:

.. code-block:: text

   PASS  placement, grid, size, lvs, equiv, macros, parasitics,
         electrical, slack (36 of 36), corners, bench, coverage, routing,
         crossings, power, ir, rtl, exceptions, constrained, sdc,
         gatesim (20 of 20), drc
   FAIL  structure    5 unread inputs not listed
   FAIL  clocks       slew/func/TT: 84.879 ps (at most 60); 120 of 6840
                      pins over

The unread inputs (the memory port's read tag, last and error flags and
``scan_mode``) are now listed with their reason. The 120 clock pins over
the slew limit are very likely the flops that share leaf nets with the
five macros' clock pins, which the tree hangs 17 to 26 um away; a clock
buffer at each macro's clock pins is the next fix. The mutant check of
this run had not finished when this record was written.
