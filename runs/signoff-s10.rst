..
   ==========================================================================
   signoff-s10.rst
   Run S10: the release run of 1.0 from a clean checkout
   ==========================================================================

==========================================================
Run S10: the release run of 1.0 from a clean checkout
==========================================================

1  Run
======

Run S10 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit dab10bf, in a new folder with a build folder of its own, started at
23:50 and ended at 03:32 (3 h 41 min). It rebuilt every level from the RTL to GDS and
the partitions' views (13 minutes at eight threads), ran the sign-off
command (version 1.6d) with ``--release`` on the compression partition and
the bank side by side and then on the top, and then the own checks and
each on its bad input. Commit dab10bf is tagged ``v1.0``.

A release run compares every recorded figure with ``runs/signoff.csv``
(within 2%, of the period for a slack) and refuses ``--record``. A first
attempt at 23:36, on commit dcebf67 with ``--release --record``, was
refused on every level with the message below; its build and own checks
passed with the figures of this run. Commit dab10bf changes only the
README and a comment in the Makefile.

.. code-block:: text

   cb_bank: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2  Verdicts
===========

=========  ==========================================  ===============================
Level      Verdict                                     Time
=========  ==========================================  ===============================
cb_comp    SIGNOFF PASS, 27 checks, record 16 of 16    35 min
cb_bank    SIGNOFF PASS, 27 checks, record 16 of 16    1 h 57 min (timing audit 7,003 s)
cb_top     SIGNOFF PASS, 29 checks, record 17 of 17    1 h 30 min (DRC 5,390 s)
=========  ==========================================  ===============================

Every recorded figure of each level equals the one in ``runs/signoff.csv``
(the record check's items read "recorded as" the same value), so the
rebuild from a clean checkout reproduced the layouts and figures of runs
S8 and S9, and ``runs/signoff.csv`` is unchanged. Each level's final DEF
and netlist are byte for byte those of runs R6 and R8 in the project's
build folder (the same SHA-256).

The lock check is not applicable in this run: the clean checkout lay in
a folder with no locked limits beside it, so the command compared
nothing. ``signoff lock``, run in the project's own
checkout on the same commit, passed (0 of 3 locked files missing or
changed). Frozen, antenna, rebuilt, goals (partitions), faults and levels
(partitions) had nothing to judge, as in runs S8 and S9.

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 1991 s
           note: survivor 8 (all): rtl/cb_comp_cache.sv:505: 'cm_dirty[i] <= 1'b0' stuck at 0, in the logic of u_cache.cm_dirty
           note: survivor 19 (all): rtl/cb_comp_cache.sv:949: bit 0 of a constant inverted in 'if (credit_ok) begin', in the logic of u_cache.send_last (Yosys's $eq, pin B, bit 0 of 5)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cb_comp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. code-block:: text

   PASS  bench        13 of 13 items passed, 308 s
           note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      3 of 3 items passed, 2447 s
           note: survivor 12 (all): rtl/cb_bank_ctrl.sv:680: u_ctrl.pending_wide[0] stuck at 0 in 'pending_wide[i] || head.wide', in the logic of u_ctrl.hazard
           note: survivor 100 (control): rtl/cb_bank_ctrl.sv:616: u_ctrl.read_at_lookup stuck at 0 in 'lookup_at_write && read_at_lookup', in the logic of u_ctrl.fresh_head
   PASS  drc          3 of 3 items passed, 1932 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 7003 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's run started at 02:00, once both partitions had passed, and
its levels check passed on both. Each partition counted at its own run's
power, 199.43 mW for the slice, as in run S9.

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 1938 s
           note: survivor 0 (all): rtl/cb_comp_cache.sv:816: the value after 'S_SIZE_DONE: begin' stuck at 0, in the logic of u_comp.u_cache.fl_dirty
           note: survivor 4 (all): rtl/cb_bank_ctrl.sv:112: 'line_fill[line]' stuck at 0 in '!line_fill[line]', in the logic of u_bank2.u_ctrl.way_ready
           note: survivor 25 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_bank2.u_ctrl.line_taken (Yosys's $memwr_v2, pin DATA, bit 0 of 2)
           note: survivor 92 (control): rtl/cb_comp_cache.sv:825: 'fl_target[i] == cur_target' stuck at 0 in 'for (int i = 0; i < 8; i++) begin', in the logic of u_comp.u_cache.fl_planes
           note: survivor 95 (control): rtl/cb_comp_cache.sv:496: bit 4 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_comp.u_cache.cm_return (Yosys's $mux, pin Y, bit 4 of 5)
           note: survivor 109 (control): rtl/cb_bank_ctrl.sv:913: 'plan.held_slot[s] && slot_hot[s][w]' stuck at 1, in the logic of u_bank3.u_ctrl.line_taken
   PASS  power        3 of 3 items passed, 889 s
           note: each cb_bank counts with the 33.35 mW of its own run
           note: each cb_comp counts with the 50.99 mW of its own run
   PASS  drc          3 of 3 items passed, 5390 s
           note: the deck ran on 248 of the die's 1240 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's recorded figures include setup slack +39.8 ps, hold slack
+5.0 ps, 48,998 timed endpoints, die 1.1908e+05 um2 (as the command rounds it) and 18,381 synthesized
cells, each equal to ``runs/signoff.csv``.

3  Own checks
=============

``make checks checks-bad`` followed in the same run and passed. The
figures below equal those of runs R6, R8 and K4, on which the README's
table rests.

===========================  ==============================================================
Check                        Result in run S10
===========================  ==============================================================
four-state reset             pass on the RTL and on the three synthesized netlists
scan shift                   4 chains in each partition and 24 through the top pass; both
                             changes of ``scan_en`` checked on each level
SLVT share                   11.14% bank, 13.04% compression partition, 3.36% top
hold-buffer area             2.34%, 2.35% and 8.02%
utilization at start         51.0% bank, 45.6% compression partition
widest plain channel         11.88 um
flat timing, func            slow +13.7 / +13.2 ps, fast +223.7 / +8.2 ps (setup / hold)
flat timing, shift           slow +2,291.7 / +13.2 ps, fast +3,653.9 / +8.2 ps
clock tree, slow             tap spread 6.9 ps, register skew 53.7 ps, mean insertion 576.1 ps
clock tree, fast             tap spread 6.3 ps, register skew 36.2 ps
constraints                  every endpoint of the bank constrained and clocked, both modes
===========================  ==============================================================

Each check failed on its bad input, as it must: a lost reset, a skipped
scan flop, ``scan_en`` changed at the functional clock, a third of the
cells made SLVT, a hold buffer beside every second cell, a sixth more
cells in the bank's floorplan, a bank moved 3 um west, the west leg made
20 times as resistive, and the clock deleted from the constraints.

4  Hand-off
===========

``make handoff HANDOFF_RUN=S10`` ran on the same build beside the
partitions' runs (00:04 to 00:41). It wrote 35 files (821 MB) with their
manifest, and the read-back passed: every pin of the three abstracts lies
on the merged GDS (796, 980 and 1,441 pins, none off the layout), every
partition view lies within 2 ps of flat timing on the paths through each
copy's pins in both modes (the bank's output setup 2.2 to 2.5 ps
pessimistic in two copies, which the read-back lists and allows), and flat
and view timing of the hand-off netlists and parasitics closes at every
corner read. ``make handoff-bad`` then failed both bad views as it must: a
pin of the bank's abstract moved by 1 um, and the compression partition's
slow model made 50 ps optimistic.

.. code-block:: text

   func_slow     flat   5       316                  worst slack max 13.7, worst slack min 13.2    0
   func_slow     views  views   49                   worst slack max 25.1, worst slack min 15.1    0
   func_fast     flat   5       316                  worst slack max 223.7, worst slack min 8.2    0
   func_fast     views  views   49                   worst slack max 232.1, worst slack min 4.6    0
   shift_slow    flat   5       316                  worst slack max 2291.7, worst slack min 13.2  0
   READBACK PASS 0

5  Not done
===========

The DRC deck ran on a sample of windows at each level, as the command
draws them. The lock check ran outside the run, as above. A CI rehearsal in a clean
clone of commit dab10bf, with an empty HOME, passed 12 of 12 steps (00:55
to 01:23, beside the partitions' runs); none ran on the commits after the
tag, which change only documents and run records.
