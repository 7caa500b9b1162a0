..
   ==========================================================================
   bench-axi-stall.rst
   Run B1: every bench run stalled on the AXI write channel
   ==========================================================================

=====================================
Run B1: AXI write stall in every run
=====================================

1  What was seen
================

With the RTL of commit a8dc7d2 every bench run stopped on its watchdog.
A two-beat write burst was accepted on AW, one W beat followed, and
``axi_wvalid`` stayed low while ``axi_wready`` was high. From the
fastclear run:

.. code-block:: text

   1851 AW id 6 addr 0001000080 len 1
   1851 W last 0
   1852 B id 4
   FAIL at cycle 22093: watchdog: no progress for 20000 cycles

2  Cause and fix
================

The arbiter's round-robin loop formed its index as ``pointer + i`` in three
bits. With the pointer at 4 the sum wrapped to 0 before it reached
requester 3 (bank 2), so bank 2's second beat was never granted, and its
open burst blocked every other writer. The index is now four bits wide and
wraps at five.

A second fault showed once the first was gone: the compression
partition's requester counted a message against its credits one clock
late, so three back-to-back messages entered the arbiter's two-entry queue.
Under AW and W back-pressure a beat was overwritten and the bench reported
``wlast 1 on beat 1 of a 4-beat write``. The credit test now counts the
message in the output flop (commit 36a59b6).

3  Result
=========

======  =========  ==========================================
Run     RTL        Bench runs passing
======  =========  ==========================================
B1      a8dc7d2    0 of 10
B2      6c14139    10 of 10
======  =========  ==========================================
