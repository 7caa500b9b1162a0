..
   ==========================================================================
   signoff-s8.rst
   Runs S8, S9 and X4: every level's whole sign-off
   ==========================================================================

===================================================
Runs S8, S9 and X4: every level's whole sign-off
===================================================

1  Runs
=======

The sign-off command (version 1.6d) ran on the partitions of run R6 and
the top of run R8, the layouts of runs S6 and S7, from the RTL of commit
c28750b. The compression partition's and the bank's whole runs S8 started
side by side at 18:58, with ``--record``. The top's whole run S8 started
at 19:38, once the compression partition had passed, and ran beside the
bank's. Its rerun S9 started at 21:34, with both partitions' results in
place.

An earlier whole run of the top, started at 17:59, was stopped by the
memory limit at 18:33 after 24 passing checks. A dry run of
``make signoff`` had started both partitions' whole runs beside it, and
they emptied the results of runs S6 and S7 that the top's levels check
reads. Those two runs were stopped, and runs S8 of the partitions made
the results again.

2  Partitions (S8)
==================

Both partitions passed every check, and their figures equal the recorded
ones of runs S6 and S7, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 2143 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cb_comp: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6928 s
   PASS  sdc          20 of 20 items passed, 6930 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's timing audit took 6,928 s, against 9,337 s in run S7, which
shared the machine with more work. The compression partition's run took
36 minutes, the bank's 1 h 56 min, with at most 6.5 GB and 8.4 GB
resident.

3  Top (S8 and X4)
==================

Run S8 of the top passed 28 checks, DRC of the merged GDS among them: the
deck ran on 248 of the die's 1,240 windows and found no marker in the
rules that it judges. It failed levels on the bank alone. The bank's run
S8 ended at 21:08 and the top's levels check ran at 21:27, yet it found no
result for the bank, so the top's run reads the partitions' results
earlier than its last checks. Its power check, at 812 s, also counted the
banks at their views' power.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6494 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail cb_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL cb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures replaced the top's rows in ``runs/signoff.csv``, which dated
from the first layouts (die 119,084 um2 in place of 149,009 um2, 18,381
synthesized cells in place of 25,978).

Run X4 ran the power and drop checks of the top alone once the bank's
run S8 had passed. Each bank then counts with the 33.35 mW of its own run
and the compression partition with its 50.99 mW, 199.4 mW for the slice.
The static drop is 1.25% on VDD and 1.34% on VSS, against 2%, with the
supplies fed at the nine M9 pin shapes of each rail.

.. code-block:: text

   PASS  power        3 of 3 items passed, 409 s
           note: each cb_bank counts with the 33.35 mW of its own run
           note: each cb_comp counts with the 50.99 mW of its own run
   PASS  ir           2 of 2 items passed, 929 s

4  Top (S9)
===========

Run S9 repeated the top's whole run with ``--record`` once both partitions'
runs S8 had passed. Every check passed, levels on both partitions among
them, and the power check counted each partition at its own run's power,
as in run X4. The run took 1 h 27 min with at most 19.6 GB resident.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5190 s
           note: the deck ran on 248 of the die's 1240 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures are those of run S8 except power, now 199.4 mW with
the partitions' own power: setup slack +39.8 ps, hold slack +5.0 ps, die
119,084 um2, 18,381 synthesized cells. The static drop is 1.25% on VDD and
1.34% on VSS.

5  Not done
===========

No run was made with ``--release``, and the whole runs were made on the
existing build, not from a clean checkout. The DRC deck ran on a sample of
windows at each level (248 of 1,240 at the top, 36 of 169 in the bank, 36
of 110 in the compression partition), as the command draws them.
