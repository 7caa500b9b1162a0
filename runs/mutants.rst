..
   ==========================================================================
   mutants.rst
   Runs M1 and M2: the sign-off command's mutant check
   ==========================================================================

=======================================
Runs M1 and M2: mutants of the RTL
=======================================

1  Run M1, no mutant on
=======================

The check first runs every bench run on the RTL as the mutation flow reads
it, with no mutant on. With the RTL of commit 36a59b6 the workload run
failed there, while it passed on the RTL in the bench check:

.. code-block:: text

   error run: with no mutant on, run test=workload of cb_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: FAIL memory at
   0060000000

The word at 0x0060000000 is the CMask word of target 0. It held
``0x00000004`` against ``0x44444444``: only the first of eight claimed tiles
kept its code.

2  Diagnosis
============

The first guess was the mutation flow's gate in the register files' read
clock (``rclk = clk ^ select``), so the wrappers were kept free of mutants
(commit b5102d0). The run failed the same way, so that was not the cause.

The compression partition alone was then replaced by the flow's reading of
it, and a monitor compared the two simulations clock by clock. They parted
at 1,667 ns with equal inputs: the CMask update word was ``0x44444444`` in
the RTL and ``0x44444404`` in the flow's reading, with tile 1's field lost.
The field was written by a part-select at a variable offset,
``new_cword[4*a_tile[3:0] +: 4] = code_new``, which the flow's front end
turned into a shift by a negative amount. The three such writes in the
compression partition now go through a decode over constant slices (commit
98c1580), which every tool reads alike.

3  Run M2
=========

With commit 20a58fd every run passed with no mutant on, and the check ran.

=====================  ==========  =========  ==========
Draw                   Caught      Needed     Result
=====================  ==========  =========  ==========
all modules            19 of 30    85%        63.3%, open
control logic          16 of 20    70%        80%, met
=====================  ==========  =========  ==========

The survivors are listed in the check's ``mutants.csv``. Among them are an
sRGB encode of an infinite value, the error address of a read whose line
address has bit 10 set, the plane count of pointers 4 to 15, INVALIDATE in
the compression partition, the victim and line-state logic of the bank, and
the AW register's hold under back-pressure. Each gets a directed test.
