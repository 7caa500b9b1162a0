..
   ==========================================================================
   flow-review.rst
   Runs F0, F1, G1 and G2: flow review, scan enable and clock gates
   ==========================================================================

================================================================
Runs F0, F1, G1 and G2: flow review, scan enable and clock gates
================================================================

1  Rebuilt slice (F0, F1)
=========================

Runs F0 and F1 built every level from the RTL of commit 6635001
(``LINES`` = 32), F0 with that commit's flow and F1 with the reviewed one.
The review shares the tap delay buffers, the tree stages' closing steps and
the search for unmatched constraints, reads clock arrivals as pin
properties, restores ``scan_mode``'s case from the SDC after its net is
repaired, and gives the GDS merge the partitions' LEFs by full path.

The arrivals are now the slow corner's late arrival, where the report text
gave the mean of its early and late arrival. The bank's and the compression
partition's tree stages came out the same, macro feeds included. At the
top, the clusters' late arrivals meet the partitions' pin arrival plus
their mean internal latency, so three clusters took one pad buffer fewer.
Each figure below is read at one corner a session with extracted
parasitics.

The table below compares the two runs at each level's final stage.

========================  ======================  ======================
Figure                    F0                      F1
========================  ======================  ======================
bank setup / hold slow    +22.73 / +31.61 ps      +22.73 / +31.61 ps
bank hold fast            +9.43 ps                +9.43 ps
comp setup / hold slow    +24.14 / +26.21 ps      +24.14 / +26.21 ps
comp hold fast            +8.36 ps                +8.36 ps
top tree stage            +23.97 / +9.89 ps       +40.21 / +10.25 ps
top setup / hold slow     +18.52 / +32.83 ps      +35.97 / +42.35 ps
top hold fast             +8.16 ps                +8.70 ps
========================  ======================  ======================

Flat timing in func mode gives the figures below. F0 was timed flat in
func mode only.

========================  ======================  ======================
Figure                    F0                      F1
========================  ======================  ======================
setup / hold, slow        +18.5 / +26.2 ps        +22.7 / +26.2 ps
setup / hold, fast        +243.5 / +8.2 ps        +226.5 / +8.7 ps
tap spread, slow / fast   19.7 / 14.4 ps          18.1 / 14.4 ps
mean insertion, slow      482.8 ps                480.4 ps
register skew, slow/fast  58.1 / 44.0 ps          67.6 / 50.5 ps
========================  ======================  ======================

The register skew grew with the fewer pad buffers, and stays within its
100 ps. Shift mode now times ``scan_en`` into every scan flop at the 10 ns
clock, and F1 reads +2,786.6 ps of setup there at the slow corner, on
``scan_en`` into bank 2.

The sign-off command's sdc, constrained, exceptions and slack checks passed
on F1's compression partition with the new shift mode, where the worst
setup path at SS starts at ``scan_en`` (+2.94 ns) and hold is +25.9 ps:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 911 s
   PASS  sdc          20 of 20 items passed, 912 s

2  Merged GDS
=============

The make rule named the partitions' LEFs by paths relative to the
checkout, and the DEF reader counts such a path from the DEF's folder. It
read neither view and warned only::

   Warning: Macro not found in LEF file: cb_bank - creating dummy macro

so banks 1 to 3 stood one outline (126.36 um) away in F0's merged GDS until
a second step moved them. With full paths, every partition of F1's merged
top lies on the outline that its DEF placement and LEF size give, and the
second step is gone.

3  Clock gates (G1, G2)
=======================

Runs G1 and G2 built every level from the RTL with clock gates (971 in the
slice, 163 in the top) with the flow of F1. In the bank the tree builder
put the registers behind each of the 162 gates within -6.5 to +16.2 ps of
the ungated mean, and the constraint check timed every gate's ``ENA`` and
``SE``.

At the top, G1 built the cluster trees and the trees behind the gates in
one call. The registers behind a gate came out 85 to 337 ps after the
ungated registers of their tap, and the tree stage ended at -0.37 ps of
setup and -129.69 ps of hold. G2 builds the trees behind the gates first,
so that the cluster trees count the delay behind each gate. The gated
branches then started within -13.1 to +15.9 ps of their aim, the tree stage
ended at +18.09 ps of setup and +8.05 ps of hold, and every tap's
registers were padded to 550.6 ps.

Flat timing of G2 counts 35,298 of its 59,922 registers behind gates:

=====================  ===========  ===========
Figure                 func slow    func fast
=====================  ===========  ===========
setup WNS              -9.5 ps      +206.8 ps
hold WNS               +22.4 ps     +0.3 ps
tap spread             25.8 ps      20.2 ps
mean insertion delay   540.3 ps     335.1 ps
register skew          83.1 ps      57.9 ps
=====================  ===========  ===========

The tap spread misses its 20 ps at both corners. The repair stage found the
routed taps 38.4 ps apart and put two delay buffers in front of each of
taps NE and SE, which then arrived last (299.1 ps, 10 ps after the next).
The setup miss is on ``ex_color`` into the export stage's first registers.
Neither is mended. G1 was stopped in routing, and G2 got no GDS and no
sign-off run.
