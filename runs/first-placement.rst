..
   ==========================================================================
   first-placement.rst
   Run P1: first synthesis and placement of every level
   ==========================================================================

=====================================
Run P1: first synthesis and placement
=====================================

1  What was run
===============

The RTL of commit a8dc7d2 was synthesized and placed at every level with
the flow of ``make place``: synthesis, floorplan at 53% utilization, grid,
scan-flop swap, global placement with chains stitched by location, repair
and detailed placement. The top was placed with the partitions' placed
abstracts. No clock tree was built, so the figures are with ideal clocks.

2  Results
==========

The table below compares the first synthesis with the plan's estimates.

========  ==========  ==========  =========  ===============  ==========
Level     Estimate    Cells       Registers  Outline (um)     WNS (ps)
========  ==========  ==========  =========  ===============  ==========
cb_bank   25,000      65,801      12,305     136.3 x 136.4    -448
cb_comp   19,000      42,683      8,003      105.8 x 107.5    -81
cb_top    10,000      38,356      11,146     418.5 x 322.1    -681
========  ==========  ==========  =========  ===============  ==========

Every level is far above its estimate. In the bank the registers alone
are half the estimate: line tags and written masks (about 2,750), the
configuration shadow of eight targets (1,616), fill and eviction buffers
(1,536), the source queue (1,024) and the op queue (712). The top carries
the five two-entry request queues of 333-bit messages (3,330 flops), the
register file (about 2,360) and the export stage's port, skid and issue
flops (about 1,700). With the bank at 62,000 cells, ``LINES`` was left at
64: the tag array is a fifth of the bank, and moving ``LINES`` to 32 would
not bring the bank near 25,000 cells.

The synthesis tool reported the bank's clock out of reach:

.. code-block:: text

   65836 cells, 12305 of them registers, area 10201.5; the clock of 943 ps
   is missed by 543 ps, by an estimate of the layout
   the latest path runs from u_ctrl.lookup_ptr[1] to
   u_ctrl.line_written[14][9]

3  Diagnosis and follow-up
==========================

The bank's worst paths ran through the dynamically indexed line state
(lookup pointer to per-line count and written mask), through the first
stage of the FP16 adder behind the multiplier, and through pack, sRGB
encode and write-mask merge into the macro's write pins. The compression
partition missed on the allocation result into the op flops. The top
missed on the clear-colour pack behind the register address decode and in
the AXI arbiter. Each was taken to the RTL (runs P2 and P3).

4  Not checked
==============

No clock tree, routing, hold or sign-off was run on these layouts.
