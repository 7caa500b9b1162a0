..
   ==========================================================================
   index.rst
   Table of the implementation runs
   ==========================================================================

====================
Runs of Sassolungo-CB
====================

1  Run table
============

Every run that decided something is listed below, failed ones too. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, after placement with ideal clocks unless the stage says
otherwise. Hold, overflow and DRC are given once the stage produces them.
The RTL column names the commit of the RTL that the run placed. An area
marked (s) is the synthesized cell area.

======  ========  =========  ===========  ==========  =========  ========  =====  ========  ==========  ======================================
Run     Level     RTL        Stage        WNS (ps)    TNS (ns)   Hold      Ovfl   DRC       Area (um2)  Record
======  ========  =========  ===========  ==========  =========  ========  =====  ========  ==========  ======================================
P1      cb_bank   a8dc7d2    placement    -448        -1,570     n/a       n/a    n/a       n/a         first-placement.rst
P1      cb_comp   a8dc7d2    placement    -81         -21        n/a       n/a    n/a       n/a         first-placement.rst
P1      cb_top    a8dc7d2    placement    -681        -2,030     n/a       n/a    n/a       n/a         first-placement.rst
P2      cb_bank   6c14139    placement    -295        -1,026     n/a       n/a    n/a       11,273      bank-timing.rst
P2      cb_comp   6c14139    placement    +10         0          n/a       n/a    n/a       n/a         comp-timing.rst
P2      cb_top    6c14139    placement    -938        -622       n/a       n/a    n/a       n/a         first-placement.rst
P3      cb_bank   d8b1cb2    placement    -287        -1,014     n/a       n/a    n/a       11,648      bank-timing.rst
P4      cb_bank   490f1d9    placement    -59         -10        n/a       n/a    n/a       n/a         bank-timing.rst
P5      cb_top    404874d    placement    -181        -1.5       n/a       n/a    n/a       4,210 (s)   top-timing.rst
======  ========  =========  ===========  ==========  =========  ========  =====  ========  ==========  ======================================

2  Bench runs
=============

The table below gives the bench's runs on the RTL, from the sign-off
command's bench check (``signoff run signoff/cb_top.toml --only bench``).

======  =========  ==============================================================
Run     RTL        Result
======  =========  ==============================================================
B1      a8dc7d2    every run stalled on the AXI write channel (bench-axi-stall.rst)
B2      6c14139    10 of 10 runs pass, quads_per_kcycle 1000 in both windows
C1      ba71fa3    coverage: lines 98.6%, branches 96.9% (branches were 70.8%
                   while the conversion tables were case statements)
======  =========  ==============================================================
