..
   ==========================================================================
   index.rst
   Table of the implementation runs
   ==========================================================================

=====================
Runs of Sassolungo-CB
=====================

1  Run table
============

Every run that decided something is listed below, failed ones too. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, after placement with ideal clocks unless the stage says
otherwise. Hold, overflow and DRC are given once the stage produces them.
The RTL column names the commit of the RTL that the run placed. An area
marked (s) is the synthesized cell area, a figure marked (gr) is after
global routing, and a DRC count marked (o) counts opens. From run P8 on,
the place stage buffers the ports and repairs setup before legalization.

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
P6      cb_bank   b5c5abd    placement    -6.6        -0.01      n/a       n/a    n/a       n/a         bank-timing.rst
P7      cb_top    15e6df2    placement    -132        -1.0       n/a       n/a    n/a       n/a         top-timing.rst
P8      cb_comp   98c1580    placement    +44.9       0          n/a       n/a    n/a       n/a         first-route.rst
P8      cb_bank   98c1580    placement    +46.4       0          n/a       n/a    n/a       12,460      first-route.rst
P8      cb_top    98c1580    placement    +21.6       0          n/a       n/a    n/a       n/a         first-route.rst
R1      cb_comp   98c1580    final        +19.7       0          +9.1      0      0         7,083       first-route.rst
R1      cb_bank   98c1580    detailed rt  -149 (gr)   n/a        -24 (gr)  0      732 (o)   n/a         first-route.rst
R1      cb_top    98c1580    global rt    n/a         n/a        n/a       9      n/a       n/a         first-route.rst
R2      cb_bank   98c1580    final        +14.0       0          +9.2      0      0         11,630      second-route.rst
R2      cb_comp   98c1580    final        +24.1       0          +8.4      0      0         5,656       second-route.rst
R2      cb_top    98c1580    final        +21.7       0          +10.0     0      0         6,153       second-route.rst
R3      cb_top    98c1580    final        +26.6       0          +10.0     0      0         6,142       second-route.rst
R4      cb_bank   245b3d3    final        +4.2        0          +9.6      0      0         11,657      third-route.rst
R4      cb_top    245b3d3    final        +41.6       0          +14.8     1      0         6,080       third-route.rst
F0      cb_top    6635001    final        +18.5       0          +8.2      1      0         n/a         flow-review.rst
F1      cb_bank   6635001    final        +22.7       0          +9.4      1      0         n/a         flow-review.rst
F1      cb_comp   6635001    final        +24.1       0          +8.4      n/a    0         n/a         flow-review.rst
F1      cb_top    6635001    final        +36.0       0          +8.7      1      0         n/a         flow-review.rst
G1      cb_top    7743272    clock tree   -0.4        -0.001     -129.7    n/a    n/a       n/a         flow-review.rst
G2      cb_top    7743272    final        +25.6       0          +13.2     n/a    0         n/a         flow-review.rst
T1      cb_top    c28750b    final        +38.8       0          +14.7     n/a    0         6,032       top-clock.rst
R5      cb_bank   c28750b    final        +9.9        0          +7.3      1      0         8,657       top-hold.rst
R5      cb_comp   c28750b    final        +45.8       0          +8.8      2      0         5,134       top-hold.rst
R5      cb_top    c28750b    final        +29.5       0          +9.0      1      0         5,867       top-hold.rst
R6      cb_bank   c28750b    final        +13.7       0          +8.2      1      0         8,594       top-hold.rst
R6      cb_comp   c28750b    final        +32.5       0          +9.4      2      0         5,083       top-hold.rst
R6      cb_top    c28750b    final        +8.8        0          +4.1      1      0         5,597       top-hold.rst
R7      cb_top    c28750b    final        +32.8       0          +13.4     1      0         5,431       top-hold.rst
R8      cb_top    c28750b    final        +25.9       0          +5.2      1      0         5,340       top-hold.rst
R9      cb_comp   n/a        final        -117.0      -5.62      +12.9     n/a    0         5,005       signoff-s11.rst
R10     cb_bank   902242d    final        +15.6       0          +5.5      2      0         8,514       signoff-s11.rst
R10     cb_comp   902242d    final        +40.2       0          +9.4      10     0         4,933       signoff-s11.rst
R10     cb_top    902242d    final        +36.9       0          +13.9     1      0         5,426       signoff-s11.rst
R11     cb_top    902242d    final        +36.9       0          +13.9     1      0         5,427       signoff-s11.rst
======  ========  =========  ===========  ==========  =========  ========  =====  ========  ==========  ======================================

2  Bench and sign-off runs
==========================

The table below gives the bench's runs on the RTL, from the sign-off
command's bench check (``signoff run signoff/cb_top.toml --only bench``),
and the whole sign-off runs of each level (S).

======  =========  ==============================================================
Run     RTL        Result
======  =========  ==============================================================
B1      a8dc7d2    every run stalled on the AXI write channel (bench-axi-stall.rst)
B2      6c14139    10 of 10 runs pass, quads_per_kcycle 1000 in both windows
C1      ba71fa3    coverage: lines 98.6%, branches 96.9% (branches were 70.8%
                   while the conversion tables were case statements)
M1      36a59b6    mutants: could not run; with no mutant on, the workload run fails
                   on the RTL as the mutation flow reads it (mutants.rst)
M2      20a58fd    mutants: 19 of 30 caught over all modules (85% needed), 16 of 20
                   in control logic (70% needed) (mutants.rst)
M3      962e742    mutants: 26 of 30 and 18 of 20 caught, both met; bench and
                   coverage pass (mutants.rst)
M4      b1decf5    cb_bank mutants: 27 of 30 and 17 of 20; survivors 12, 15, 27, 100,
                   105, 111 (mutants.rst, section 10)
M5      42697a4    cb_bank mutants: 29 of 30 and 19 of 20; survivors 12 and 100,
                   which change only latency within its limits
M6      42697a4    cb_comp mutants: 28 of 30 and 19 of 20; survivors 8, 19, 98
M7      42697a4    cb_top mutants: 27 of 30 and 15 of 20; eight survivors
M8      15996ca    cb_top mutants: 27 of 30 and 17 of 20; survivors 0, 4, 25, 92,
                   95, 109, none of which changes an output but 109 (latency)
M9      15996ca    cb_comp mutants: 28 of 30 and 20 of 20; survivors 8 and 19,
                   which change no output
S2      98c1580    cb_comp whole run: fails gatesim (a case file read while it was
                   regenerated) and mutants, 22 of 30 (second-route.rst)
S3      98c1580    cb_comp whole run: all pass but record; cb_bank whole run: fails
                   mutants, 24 of 30 (second-route.rst, mutants.rst)
S4      98c1580    cb_comp whole run with --record: SIGNOFF PASS; mutants 28 of 30
                   and 19 of 20
S4      98c1580    cb_bank whole run: mutants 27 of 30 and 16 of 20; fails rtl (a loop
                   in the RTL's queue valid bits); stopped by the memory limit in
                   its timing audits (second-route.rst)
S2      98c1580    cb_top whole run on the R3 layout: structure, crossings,
                   electrical and routing pass; fails ir (as S1) and lvs (22 shorts
                   in the merged GDS); DRC, levels and record still running when
                   recorded (second-route.rst)
S1      98c1580    cb_top whole run on the R2 layout: fails structure, crossings,
                   electrical (scan_mode slew), ir (5.45% and 6.42%) and lvs;
                   stopped by the memory limit in DRC (second-route.rst)
X1      4212808    cb_bank rtl check alone on the bank rebuilt from this RTL: the
                   loop is gone, 112 registers of the fill address stages differ
                   (third-route.rst)
X2      245b3d3    the same check on the same netlist with the address stages
                   packed: 8 of 8 items pass (third-route.rst)
I1      98c1580    cb_top ir check alone on the R3 layout, fed at 80 points a rail:
                   5.4503% and 6.4221%, as in S2 (third-route.rst)
L1      4212808    cb_top lvs check alone on a top rebuilt with the partitions'
                   inner obstructions kept: 26 shorts (third-route.rst)
L2      245b3d3    cb_top lvs check alone on the R4 layout: no short
                   (third-route.rst)
S5      245b3d3    cb_bank whole run on R4: 23 checks pass (rtl, slack, mutants
                   28 of 30 and 16 of 20, LVS, DRC among them); the timing
                   audit behind sdc, clocks, constrained and exceptions times
                   out at 60 minutes; no record row (third-route.rst)
S5      245b3d3    cb_comp whole run with --record on its R2 layout: SIGNOFF PASS;
                   mutants 28 of 30 and 19 of 20, the survivors of S4
S5      245b3d3    cb_top whole run on R4, the first to finish: 26 checks pass
                   (LVS with no short, routing, slack, timing audits, mutants);
                   fails drc (105 V4 spacing markers at partition pin edges);
                   ir (4.92% and 5.22%) and levels open (third-route.rst)
A1      245b3d3    cb_bank timing audit's path queries timed alone on the R4
                   layout: 12.2 s from an input port (cb_comp 0.27 s), from
                   49.4 million stored paths behind the 64-line tag compare;
                   whole audit about 3.7 h (func) and 4.1 h (shift)
                   (bank-audit.rst)
S6      c28750b    cb_comp whole run with --record on its R6 layout: SIGNOFF PASS,
                   27 checks; mutants 28 of 30 and 19 of 20; static drop 0.79%
S6      c28750b    cb_bank whole run with --record on its R6 layout: 27 checks
                   pass, the timing audit in both modes among them (bank-audit.rst,
                   section 5); record fails on a stale pending row; mutants 27 of
                   30 and 17 of 20; static drop 0.64%
S7      c28750b    cb_bank whole run with --record on the same layout, started with
                   the stale pending rows removed: SIGNOFF PASS, 27 checks, the
                   timing audit passing at 9,337 s; figures as in S6
S6      c28750b    cb_top whole run with --record on its R8 layout, beside the bank's
                   run S7, stopped at 5,118 s to free the machine: 25 checks pass
                   (LVS, routing, slack, timing audits, mutants 27 of 30 and 17 of
                   20, ir at 1.24% and 1.33% with the banks at their views' power);
                   crossings fails on the reset crossings of mode shift; DRC had
                   checked 150 of its windows with no V4 spacing marker; levels
                   and record not reached
X3      c28750b    cb_top crossings check alone on R8 with the shift mode's reset
                   crossings listed: 7 of 7 pass
S8      c28750b    cb_comp and cb_bank whole runs with --record, side by side, on
                   the same layouts: SIGNOFF PASS, 27 checks each, figures as in S6
                   and S7; the bank's timing audit passing at 6,928 s
                   (signoff-s8.rst)
S8      c28750b    cb_top whole run with --record on R8, beside the bank's run S8:
                   28 checks pass, DRC of the merged GDS on 248 windows among
                   them; levels fails, as the bank's result was not yet there
                   when the run read it; the top's rows of runs/signoff.csv
                   renewed (signoff-s8.rst)
X4      c28750b    cb_top power and drop checks alone, each partition at its own
                   run's power: 199.4 mW, 1.25% and 1.34% (signoff-s8.rst)
S9      c28750b    cb_top whole run with --record on R8, after both partitions' runs
                   S8: SIGNOFF PASS, 29 checks, levels and DRC among them; static
                   drop 1.25% and 1.34% at 199.4 mW (signoff-s8.rst)
S10     c28750b    release run: make signoff with --release from a clean checkout
                   of commit dab10bf (tag v1.0); every level rebuilt, final DEF and
                   netlists byte for byte those of R6 and R8; SIGNOFF PASS on every
                   level (27, 27 and 29 checks), every recorded figure equal to
                   runs/signoff.csv; own checks pass and fail on their bad inputs;
                   hand-off views built and read back (signoff-s10.rst)
B3      902242d    11 of 11 runs pass (14 of 14 items), the new run tile_alias
                   among them; on the RTL of v1.0 tile_alias fails with 96
                   mismatches (signoff-s11.rst)
Q1      01fafb4    cb_top structure, crossings, sdc, constrained and exceptions on
                   R10: crossings fails on 8 unlisted crossings of mode func, rst_n
                   to the registered unit resets through the synchronizers' clear
                   arcs; the others pass; crossings alone with them listed: 7 of 7
                   pass (signoff-s11.rst)
Q2      01fafb4    cb_top electrical on R10: fails, 7 pins over the slew limit,
                   worst 348 ps against 320 ps (signoff-s11.rst)
Q3      5dd39f4    cb_top crossings, electrical and slack on R11: 7 of 7, 13 of 13
                   and 42 of 42 pass (signoff-s11.rst)
S11     01fafb4    make signoff with --record on R10 and R11, with the sign-off
                   inputs of commit a46b733: SIGNOFF PASS on every level (27, 27
                   and 29 checks), figures recorded; the bank's timing audit
                   2,356 s; static drop 1.50% and 1.56% at the top at 198.0 mW;
                   own checks pass and fail on their bad inputs (signoff-s11.rst)
X5      01fafb4    clean checkout of commit a46b733: make route gds views gives
                   the final DEF, netlist and parasitics of R10 and R11 byte for
                   byte; make handoff: 35 files read back, every view within
                   1.5 ps of flat timing; make handoff-bad fails both bad views
                   (signoff-s11.rst)
S12     01fafb4    make signoff from a clean checkout of commit d12e7d9 on the
                   build of X5: SIGNOFF PASS on every level (27, 27 and 29 checks),
                   every recorded figure equal to runs/signoff.csv; own checks
                   pass and fail on their bad inputs (signoff-s11.rst, section 6)
======  =========  ==============================================================

3  Own checks
=============

The project's own checks ran on the placed databases of run P2 (scan and
figures) and on the RTL of commit 15e6df2 (reset).

======  ================================  =============================================
Run     Check                             Result
======  ================================  =============================================
K1      four-state reset, RTL             pass (it had found ``axi_wlast`` unknown after
                                          release at commit 404874d)
K1      four-state reset, netlists        pass on the three synthesized netlists
K1      scan shift, cb_bank               4 chains of 3,030 and 3,031 flops, pass
K1      scan shift, cb_comp               4 chains of 1,710 flops, pass
K1      scan shift, cb_top                24 chains through both levels, pass
K1      SLVT share                        bank 16.6%, comp 10.7%, top 8.3% (limit 25%)
K1      utilization at start              bank 49.9%, comp 46.5% of the core less macros
K1      top channel width                 10.3 um at most (limit 12 um)
======  ================================  =============================================

Each check was also run on a bad input, on which it failed: a lost reset, a
skipped scan flop, a third of the cells made SLVT, a hold buffer beside every
second cell, a sixth more cells in the bank's floorplan, and a bank moved
3 um west.

Run K2 repeated the figures on the routed layouts of runs R2 (partitions)
and R3 (top): SLVT share 11.2% bank, 4.3% compression partition, 3.4% top;
hold-buffer area 1.6%, 2.3% and 8.9%; widest plain channel 11.88 um. The
clock-tree check read 18.3 ps of tap spread, 530.5 ps of mean insertion
delay and 50.6 ps of register skew at the slow corner, and failed on the top's parasitics with
its west leg made 20 times as resistive (372.3 ps of spread). The scan-shift check passed on the routed
netlists: four chains in each partition and 24 through the top.

Run K3 repeated the figures on the routed layouts of run R4 (the
compression partition's from run R2): SLVT share 12.7% bank, 4.3%
compression partition, 3.0% top; hold-buffer area 1.3%, 2.3% and 8.3%;
start utilization 52.9% in both partitions; widest plain channel 11.84 um.
The clock-tree check read 16.8 ps of tap spread, 524.3 ps of mean
insertion delay and 66.4 ps of register skew at the slow corner. The
scan-shift check (four chains a partition, 24 through the top) and the
four-state reset check passed on the new netlists.

Run K4 repeated the scan-shift check on the routed netlists of runs R6
(partitions) and R8 (top), with the assertion on ``scan_en`` of
*Sassolungo-CB specification*, section 5, added. Every chain passed
(four a partition, 24 through the top, lengths as in the integration
notes, section 6), and both changes of ``scan_en`` were checked on each
level. With the functional clock at the changes, the check failed on the
bank as it must (two changes under the window).

On run T1 the clock-tree check read 9.5 ps of tap spread (9.0 ps fast),
555.0 ps of mean insertion delay and 43.9 ps of register skew (37.5 ps
fast), and the hold-buffer area check failed on the top at 17.00%.
