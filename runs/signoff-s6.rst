..
   ==========================================================================
   signoff-s6.rst
   Runs S6, S7 and X3: sign-off of the final layouts
   ==========================================================================

=================================================
Runs S6, S7 and X3: sign-off of the final layouts
=================================================

1  Runs
=======

The sign-off command (version 1.6d) ran on the partitions of run R6 and
the top of run R8, all from the RTL of commit c28750b. The compression
partition's and the bank's whole runs S6 started at 13:07 and 12:07, the
top's at 14:58, each with ``--record``. Other layout and sign-off work ran
beside them, so their times are not those of a run alone.

2  Compression partition (S6)
=============================

Every check passed, and the figures were recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 1321 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cb_comp: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its static drop is 0.79% on VDD and 0.76% on VSS at the CMask macro, for
51.0 mW, and it caught 28 of 30 mutants and 19 of 20 in control logic.

3  Bank (S6 and S7)
===================

Run S6 passed all 27 checks, the timing audit behind ``sdc``, ``clocks``,
``constrained`` and ``exceptions`` among them (*Run A1: path queries on
the bank's layout*, section 5). Its record failed, because the pending
list still held the rows of run S5, whose faults were mended.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8554 s
   PASS  sdc          20 of 20 items passed, 8556 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cb_bank:record: remove the row
   SIGNOFF FAIL cb_bank (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The rows were removed, and run S7 repeated the whole run at 14:33 on the
same layout. It passed every check and wrote the same figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 9337 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4  Top (S6 and X3)
==================

Run S6 of the top was stopped at 5,118 s to give the bank's run S7 and the
landing checks the machine. By then 25 checks had passed, among them LVS
of the merged GDS, routing, slack at both corners in both modes, the
timing audits and mutants (27 of 30, 17 of 20). Its drop check passed at
1.24% (VDD) and 1.33% (VSS), with the banks counted only at their views'
power, since run S7 had emptied the bank's results. DRC had checked 150 of
its windows, and none held a V4 spacing marker, where run S5 found 105.

The crossings check failed in mode ``shift``:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 265 s
           fail unlisted/shift: 14 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync_register.stage (clk).

With ``scan_mode`` at 1 the synchronizers' scan bypass takes ``rst_n`` to
the unit resets, and the synchronizers keep it at their asynchronous pins.
Both now have entries of mode ``shift`` with their reasons, and the check
alone passes (run X3):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 126 s

5  Not done
===========

The top's whole run did not reach DRC,
levels and record, and the top's drop with the banks' own power was not
measured. No run was made with ``--release``.
