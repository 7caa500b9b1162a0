..
   ==========================================================================
   signoff-s11.rst
   Runs R9, R10 and S11: tile index, reset bound, start utilization
   ==========================================================================

================================================================
Runs R9, R10 and S11: tile index, reset bound, start utilization
================================================================

1  Reason
=========

Three faults reported against release 1.0 changed the RTL after its
freeze, the top's constraints and the partitions' floorplans, so every
level was laid out and signed off again.

The FMask cache of the compression partition found a line by its target,
``tile_x`` and ``tile_y``, while the line's fill and write-back address
came from its tile index T = (tile_y x pitch + tile_x) mod 2^24. A quad at
``tile_x`` >= pitch names the tile of another row (*Sassolungo-CB
specification*, section 10.1), missed the line that a quad of that row
had left, and filled a second line for the same T. With target 0 at
pitch 2, quad A at (0, 5) and quad B at (10, 0) both name T = 2. On
release 1.0, B read plane 0 of tile 2 from memory although A's change was
only in the cache, bank 3 wrote back a fragment-0 line that neither quad
changes, and FLUSH wrote plane 0 of tile 2 twice, the later write
replacing A's pointers.

The top's constraints bounded ``rst_n`` only to the synchronizers'
asynchronous pins. The path on through the clear of the synchronizer, the
scan bypass, the gate and the route to ``ex_ready``, ``reg_ack`` and every
AXI valid and ready had no bound, although the interface specification
(section 9) promised that these outputs fall within a gate delay of
``rst_n``.

Start utilization was 51.0% in the bank and 45.6% in the compression
partition (run R6) against the specification's 53%. The floorplan sized
the core from cells and bare macros over the whole core, the figure
script failed only above its limit and the floorplan check allowed five
points either way, so both figures passed.

2  Changes
==========

=================================  ==========================================================
Item                               Change
=================================  ==========================================================
tile index (commit 902242d)        the export stage forms T from the quad's coordinates and
                                   the target's pitch and carries it in the quad descriptor
                                   in place of ``tile_x`` and ``tile_y`` (the same 24 bits);
                                   the FMask lookup matches target and T
bench run ``tile_alias``           quads A and B above, a target of width 0, and seeded
                                   traffic past the width with FMask evictions
reset bound (commit 3633dfc)       ``rst_n`` to the seven handshake outputs within one period
                                   with the neighbour's port budget, timed through the
                                   synchronizers' clear arcs; flat timing prints each fall
utilization (commit b6cf350)       the floorplan sizes the core so that cells fill 53% of the
                                   core less the macro footprints (each macro with its halo,
                                   cut to the core); the figure script and the floorplan
                                   check measure it the same way and fail outside 0.5 points
                                   either way (*Sassolungo-CB specification*, section 3.2)
=================================  ==========================================================

No other check of the compression partition names a tile by its
coordinates. The forwarding flags and the same-pixel stall compare FMask
and CMask line numbers, and a line now holds one tile index; fills and
write-backs address memory by the line's stored index; commands select
lines by target alone. The new bench run fails on the RTL of release 1.0
and passes on commit 902242d. The lines below are the bench check's, on a copy of the 1.0
tree with the new case added, and on this RTL.

.. code-block:: text

   1.0:     FAIL  bench  13 of 14 items passed
              fail run/test=tile_alias: BENCH FAIL (96 mismatches)
   902242d: PASS  bench  14 of 14 items passed, 43 s

On release 1.0 the two-quad part alone gave six mismatches: both
fragment lines of position 3 of tile 2 and the four beats of plane 0 of
tile 2 (expected ``...00000002 0000000000000000``, got
``...fffffffcffffffff``, the stale plane that B read).

3  Layouts
==========

The first mend formed T at the compression partition's lookup from the
head quad's coordinates and the target's pitch, as the fault report
suggested. In run R9 (that RTL, not committed, with the reset bound and
the new floorplans) the path from the queue's read pointer through the
pitch multiplexer, the multiplier and the tag compare to the FMask
macros' read address failed by 136.9 ps after the tree and by 117.0 ps
after routing. A write to a target register waits until the export stage
is empty (*Sassolungo-CB interface specification*, section 7.2), so the
pitch is steady for every quad in the export stage, and T is formed there
(cycle E1) instead. The descriptor keeps its width, so the partition's
pins do not change.

Run R10 laid out every level from commit 01fafb4 (the RTL of 902242d with
comments changed, which synthesized to the same netlists). The figures
below are the router's final timing of each level at its own corners.

=========  =====  ====================  =================  ========  ============  ===========
Level      Run    Setup slow (ps)       Hold slow / fast   Overflow  DRC markers   Start util.
=========  =====  ====================  =================  ========  ============  ===========
cb_bank    R6     +13.7                 +24.0 / +8.2       1         0             51.0%
cb_bank    R10    +15.6                 +13.8 / +5.5       2         0             53.0%
cb_comp    R6     +32.5                 +27.6 / +9.4       2         0             45.6%
cb_comp    R9     -117.0                +34.5 / +12.9      n/a       0             52.8%
cb_comp    R10    +40.2                 +28.4 / +9.4       10        0             52.9%
cb_top     R8     +25.9                 +15.9 / +5.2       1         0             n/a
cb_top     R10    +36.9                 +25.4 / +13.9      1         0             n/a
=========  =====  ====================  =================  ========  ============  ===========

Overflow counts the global router's last iteration. Start utilization is
the new measure; the R6 figures were read by the old figure script, which
left the halos out. The bank's outline is 120.64 x 120.69 um (was 120.20 x
120.42 um) and the compression partition's 86.67 x 107.46 um (was
95.20 x 107.46 um); the top die is 394.31 x 303.48 um.

Flat timing of run R10 closes in both modes at both corners. The reset
lines of the flat run give the fall of each handshake output after
``rst_n``, port to port.

=================  ===============  ===============  ==================================
Output             Slow (ps)        Fast (ps)        Slack, func slow (ps)
=================  ===============  ===============  ==================================
``ex_ready``       301.4            178.5            +141.6 (bound 443)
``reg_ack``        377.4            225.9            +95.6 (bound 473)
AXI valid, ready   438.5 to 440.4   237.9 to 239.3   +122.6 to +124.5 (bound 563)
=================  ===============  ===============  ==================================

The bound is the period less the port's outside budget (500, 470 and
380 ps). The shift-mode falls are within 2 ps of these.

Before the top's whole run, its checks that the new constraints and
layout could break were run alone on R10 (runs Q1 and Q2). With the timer
following the synchronizers' clear arcs, the crossings check found the
fall of ``rst_n`` reaching the registered unit resets in function mode
too, as the scan bypass does in shift mode. The sign-off configuration
now lists that crossing in both modes with its reason, and the check
passed 7 of 7. Structure, sdc, constrained and exceptions passed.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 83 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: rst_n (asynchronous) to rst_register_unit_n (clk).
   FAIL  electrical   11 of 13 items passed, 144 s
           fail slew/func/SS: 7 pins over; worst u_axi_arb.g_entry[4].g_slice[3].bits[5]$_DFF_P_/D 0.3481 ns (at most 0.32), hold11703/Y 0.3448 ns (at most 0.32)

The electrical check failed on 7 pins. The top's ECO repairs hold on the
routed database, and its 4,240 hold cells stand by the driver of the path
that they delay. Five of them, weak ``HB1xp67`` and ``HB2xp67`` cells in
the middle channel, drove the long wires down to the AXI arbiter's
entries, and a pin of bank 3 drove a wire too long for its port driver.
The ECO stage now gives each net still over its slew limit a buffer at
its driver that takes over the loads, and routes the changed nets again,
up to three rounds. Run R11 is the top laid out again with that stage:
six buffers in the first round, one more in the second, no slew miss
left, and setup and hold as in R10. The partitions' databases came out
byte for byte the same, and the checks of run Q3 passed on R11.

4  Sign-off run S11
===================

Run S11 is ``make signoff SIGNOFF_ARGS=--record`` in the project's
checkout, started at 22:09 on commit 01fafb4 and ended at 23:47 (1 h
38 min). The two partitions' runs ran side by side on the layouts of run
R10. The top was brought to run R11 in the same build at 22:39, before
the bank's run ended, and the top's run started at 22:48 with the
configuration of commit 5dd39f4. The own checks followed at 23:32 with
the Makefile of commit a46b733, which adds the typical corner to flat
timing. The inputs of every run equal those of commit a46b733, and a
clean checkout of that commit builds the same layouts (run X5).

=========  ============================================  =================================
Level      Verdict                                       Time
=========  ============================================  =================================
cb_comp    SIGNOFF PASS, 27 checks, 14 figures recorded  15 min
cb_bank    SIGNOFF PASS, 27 checks, 14 figures recorded  39 min (timing audit 2,356 s)
cb_top     SIGNOFF PASS, 29 checks, 15 figures recorded  44 min (DRC 2,636 s)
=========  ============================================  =================================

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 887 s
           note: survivor 8 (all): rtl/cb_comp_cache.sv:494: 'cm_dirty[i] <= 1'b0' stuck at 0, in the logic of u_cache.cm_dirty
           note: survivor 19 (all): rtl/cb_comp_cache.sv:936: bit 0 of a constant inverted in 'if (credit_ok) begin', in the logic of u_cache.send_last
   SIGNOFF PASS cb_comp: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  mutants      3 of 3 items passed, 1108 s
           note: survivor 12 (all): rtl/cb_bank_ctrl.sv:680: u_ctrl.pending_wide[0] stuck at 0 in 'pending_wide[i] || head.wide', in the logic of u_ctrl.hazard
           note: survivor 100 (control): rtl/cb_bank_ctrl.sv:616: u_ctrl.read_at_lookup stuck at 0 in 'lookup_at_write && read_at_lookup', in the logic of u_ctrl.fresh_head
   PASS  exceptions   3 of 3 items passed, 2356 s
   SIGNOFF PASS cb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  slack        42 of 42 items passed, 167 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  mutants      4 of 4 items passed, 1654 s
           note: survivor 0, 4, 25 (all) and 92, 95, 108 (control), as in runs M8 and S10
   PASS  drc          3 of 3 items passed, 2636 s
           note: the deck ran on 248 of the die's 1240 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS cb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst output setup of the top in function mode is the reset path, so
the slack check itself gives its margin at every corner: ``rst_n`` to
``reg_ack`` +101.6 ps at SS, +195.9 ps at TT and +249.8 ps at FF. The
survivor numbered 109 in run S10 is numbered 108 here, the same fault.

The main figures of the run are given below, as the command recorded
them in ``runs/signoff.csv``.

======================  ===============  ===============  ===============
Figure                  cb_bank          cb_comp          cb_top
======================  ===============  ===============  ===============
setup / hold slack      +27.2 / +5.0 ps  +46.3 / +8.4 ps  +45.2 / +15.1 ps
die area (um2)          14,560           9,314            119,665
cell area (um2)         8,514            4,933            5,426
power (mW)              33.13            50.85            198.0 (slice)
static drop VDD / VSS   0.62% / 0.70%    0.79% / 0.76%    1.50% / 1.56%
mutants all / control   29/30, 19/20     28/30, 20/20     27/30, 17/20
bench simulation        36.2 s           31.6 s           34.9 s
======================  ===============  ===============  ===============

5  Own checks and hand-off
==========================

``make checks checks-bad`` followed in run S11 and passed.

===========================  ==============================================================
Check                        Result in run S11
===========================  ==============================================================
four-state reset             pass on the RTL and on the three synthesized netlists
scan shift                   4 chains in each partition and 24 through the top pass; both
                             changes of ``scan_en`` checked on each level
SLVT share                   14.26% bank, 13.90% compression partition, 4.73% top
hold-buffer area             1.98%, 2.52% and 8.53%
utilization at start         53.0% bank, 52.9% compression partition
widest plain channel         11.84 um
flat timing, func            slow +15.6 / +23.1 ps, typical +160.6 / +13.5 ps, fast
                             +220.3 / +5.5 ps (setup / hold)
flat timing, shift           slow +2,852.6 / +23.1 ps, typical +3,513.7 / +13.5 ps, fast
                             +3,873.9 / +5.5 ps
reset to handshake outputs   func: 301.4 to 440.4 ps slow, 222.8 to 312.3 ps typical,
                             178.5 to 239.3 ps fast; shift within 2 ps of these
clock tree, slow             tap spread 14.6 ps, register skew 71.1 ps, mean insertion 559.0 ps
clock tree, fast             tap spread 9.5 ps, register skew 35.8 ps
constraints                  every endpoint of the bank constrained and clocked, both modes
===========================  ==============================================================

Each check failed on its bad input, as it must: a lost reset, a skipped
scan flop, ``scan_en`` changed at the functional clock, a third of the
cells made SLVT, a hold buffer beside every second cell, a sixth more
cells and a sixth more rows in the bank's floorplan (each failing both
the figure script and the floorplan check on utilization), a bank moved
3 um west, the west leg made 20 times as resistive, and the clock deleted
from the constraints.

Run X5 cloned commit a46b733 into a new folder and ran ``make route gds
views`` (11 min at eight threads). Every level's final DEF, netlist and
parasitics came out byte for byte those of runs R10 and R11. ``make
handoff`` and ``make handoff-bad`` then ran on that build: 35 files
(802 MB) with their manifest, every abstract pin on the merged GDS (796,
980 and 1,441 pins), every partition view within 1.5 ps of flat timing,
and both bad views failing the read-back.

6  Run S12 from a clean checkout
================================

Run S12 is ``make signoff`` without options on a clean checkout of commit
d12e7d9, which holds the record of run S11, with the build folder of run
X5 (a clean checkout of commit a46b733, whose stages and sums are those of
commit d12e7d9, so no stage ran again). It started at 23:49 and ended at
01:16 (1 h 27 min). Every level said SIGNOFF PASS, and the record check
found every figure equal to ``runs/signoff.csv``.

=========  ===========================================  ==============================
Level      Verdict                                      Time
=========  ===========================================  ==============================
cb_comp    SIGNOFF PASS, 27 checks, record 16 of 16     15 min
cb_bank    SIGNOFF PASS, 27 checks, record 16 of 16     39 min (timing audit 2,347 s)
cb_top     SIGNOFF PASS, 29 checks, record 17 of 17     37 min (DRC 2,239 s)
=========  ===========================================  ==============================

The lock check was not applicable in the clean checkout, which had no
locked limits beside it; ``signoff lock`` in the project's checkout
passed on the same commit. The own checks followed and passed, with the
figures of section 5, and each failed on its bad input.

