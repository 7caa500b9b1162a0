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

4  Run M3
=========

Directed groups were added for the survivors (commit 962e742), each shown to
fail its mutant on the mutated bench before it was kept: an eliminate over a
clean word with no cleared tile, an sRGB blend of large and infinite
constants, a split and an overflow in one pixel that raise the plane count to
four, an opaque quad that must leave the FMask line clean, error addresses of
second-tag reads, an error on a dirty FMask beat under INVALIDATE, AW
back-pressure with address bit 28 set, a command written to an unmapped word
and an INVALIDATE right behind a blend waiting on a slow fill.

=====================  ==========  =========  ==========
Draw                   Caught      Needed     Result
=====================  ==========  =========  ==========
all modules            26 of 30    85%        86.7%, met
control logic          18 of 20    70%        90%, met
=====================  ==========  =========  ==========

Four survivors of the draw over all modules remain. One, a FMask line left
dirty at fast clear, changes no output, because its plane count is 0 and
write-back skips zero planes. One, a way of one set that is never chosen as
victim, changes only speed. Two in the bank's line state (a line marked
taken in the neighbouring set, a line marked valid without a commit) were
chased with a group of 64 claims filling every set on consecutive clocks
and were not killed; they stay listed as weaknesses of the bench. The two
survivors of the control draw change no output: a plane count left stale at
fast clear is read only with the dirty flag, and a register's reset value is
rewritten on every idle clock before it is read. The check's prover
could not try the survivors for equivalence, because the design has a cell
that it cannot model.

5  Survivors of run M3
======================

Each survivor of run M3 was tried on its mutated build with a new directed
group, and the unmutated RTL passes all ten runs with both groups.

======  =========================================  =======================
Mutant  Group                                      Result on the mutant
======  =========================================  =======================
1       evict: four tiles of one set kept          STATUS reads 0x4 where
        resident, then redrawn with an error on    0 is expected (record
        each line's read                           387)
29      fastclear: a dirty line dropped by         memory mismatch at
        FAST_CLEAR four times, with claims         0x0008000f80
        offering every way in between
======  =========================================  =======================

The other four cannot be caught by any output, and stay listed:

- Mutant 28 inverts a constant of a memory write whose output nothing
  reads in the mutated netlist. The only 4-bit write to the bank's taken
  flags is the reset write, which the first clock after reset overwrites.
- Mutant 0 leaves a FMask line's dirty flag set at fast clear. The flag is
  read only with a nonzero plane count, and every way to a nonzero count
  after fast clear sets the flag anyway.
- Mutant 92 leaves a FMask line's plane count stale at fast clear. The
  count is read only while the line is dirty, and the update that makes it
  dirty also rewrites the count.
- Mutant 95 sends the CMask flush scan back to idle after each dirty word.
  The command is restarted at once and makes the same writes in the same
  order, so only its duration changes, which the specification does not
  bound.

The earlier attempt on mutant 29 failed because a later line of the same
tile overwrote the stale data and the round-robin pointer never offered
the dropped line's way; the new group moves the dropped line through every
way. The bench grew from 343,536 to 349,899 clocks. A whole mutant check on
this bench has not yet been run.

6  Compression partition (run S2)
=================================

The compression partition's own mutant check draws inside ``cb_comp`` only.
In run S2 it caught 22 of 30 over all modules (26 needed) and 13 of 20 in
control logic (14 needed). Groups were added to the eqaa and fastclear
runs, each seen to fail its mutant on the mutated build:

=======  ============================================  ======================
Mutant   Group                                         Result on the mutant
=======  ============================================  ======================
1        a placed FMask code 10 on a split pixel       memory mismatch
3        fragment 7 on one covered sample, no blend    memory mismatch
15       sample 8 of pixel 1 alone covered             line never written
18       all-unknown tile recoloured under a mask      memory mismatch
111      blend on an unknown tile, then a recolour     memory mismatch
30, 94   opaque cover and in-place blends with an      STATUS reads 0x4
         error beat behind a FLUSH
98       FAST_CLEAR of a one-word CMask, then a claim  line never written
103      FMask line 3 across a FAST_CLEAR              line never written
104      ELIMINATE after a collapse on line 7          line never written
112      ELIMINATE on a clean CMask word               memory mismatch
4        SIZE 2048 x 1 with its last CMask word set    line never written
=======  ============================================  ======================

Three survivors change no output. Mutant 8 drops the reset of one CMask
line's dirty flag, which a fill clears before the line can be read.
Mutant 19 moves a ``send_last`` update to a state where the flag is
already set. Mutant 97 makes an ELIMINATE over more than 64 CMask words
revisit words that are already clean, which changes only its duration.
The bench grew to 359,228 clocks. The partition's whole mutant check has
not yet been run on these groups.

7  Bank partition (run S3)
==========================

The bank's own mutant check draws inside ``cb_bank`` only. In run S3 it
caught 24 of 30 over all modules (26 needed) and passed in control logic.
Two groups were added, each seen to fail its mutants on the mutated build:

=======  ============================================  ======================
Mutant   Group                                         Result on the mutant
=======  ============================================  ======================
17, 27   latency: four resident lines in each of two   bank latency register
         sets, refilled after an INVALIDATE, then one  reads 42 against the
         hit quad a tile                               limit of 12
20       formats: destination colour as the            memory mismatch
         destination factor on a resident tile
=======  ============================================  ======================

Mutants 17 and 27 leave a line's hold count stuck above zero, so the line
is never chosen again and one of the hits misses. Three survivors change
no output. Mutant 7 gates the bank's copy of the FMask base, which no bank
module reads. Mutant 12 drops a stall between an RGBA16F write and an
RGBA8 read of the other half of one word; the two ops always sit on lines
of different ways, since the line key holds the target and a format change
invalidates the target first, so only speed changes. Mutant 26 widens the
eviction buffer's read enable to states in which its grant is never set.
The bench grew to 364,421 clocks. The bank's whole mutant check has not
yet been run on these groups.

8  Bank partition (run S5)
==========================

The bank's mutant check of run S5 passed in both draws and left six
survivors. Two groups were added, each seen to fail its mutant on the
mutated build of the check:

=======  ============================================  ======================
Mutant   Group                                         Result on the mutant
=======  ============================================  ======================
31       formats: reserved colour operation 5 with     memory mismatch
         factors ONE and ONE on a resident tile
90       latency: a miss in set 14 in the clock after  memory mismatch
         four hits, four times with the ways rotated
=======  ============================================  ======================

Mutant 31 reads colour operation 5 as SUBTRACT in the green channel, so
green falls to zero where it should add. Mutant 90 drops the refusal of
way 2 in set 14 for the first lookup slot. Victims are picked a clock
ahead, so without the refusal the miss takes the line that the last hit
holds, and that pixel is written into the new tile's line. The group puts
each way of the set last once, so it does not depend on the round-robin
pointer.

Four survivors change no output that the testbench can check:

- Mutant 12 was checked again. A write to a target's registers waits
  until every quad in flight has finished, and a changed format then sends
  TARGET_INVALIDATE through every bank. An RGBA16F and an RGBA8 operation
  in flight together therefore belong to different targets. Their lines
  sit on different ways, each with its own macro, and the lost stall was a
  false hazard. Only speed changes, and a bank latency can only fall.
- Mutant 96 gives the read port to the eviction engine in the clock in
  which an operation reaches an empty queue. That hit writes one clock
  later (10 clocks instead of 9, against 12 allowed) and its quad's export
  latency grows by the same clock. No data or order changes, because the
  engine reads a line that no operation holds. The bank latency register
  cannot show it. The engine waits for the port only while the miss or
  claim that pushed its line is still in flight, and that operation
  records a longer latency in the same window. A build with a monitor on
  the lookup showed that none of the ten runs reaches the case.
- Mutant 100 lets the compare copy of the bank latency maximum follow the
  latency of every clock. The register then keeps only some of the
  measured latencies and can only read low. The testbench checks latency
  registers against an upper limit, and a masked read compares with the
  model, which holds them at zero. Catching it needs a read with a lower
  bound, which the testbench does not have.
- Mutant 107 drops the reset of the hold counts. The bank's reset lasts
  at least two clocks behind the synchronizer, and in the second one the
  operation input flop and the pointer flags are already reset. No lookup
  can commit then, so every hold count is loaded with zero before the
  reset ends.

On the build of the check the bench grew from 364,428 to 366,266 clocks.
The bank's whole mutant check has not yet been run on these groups.

9  Bench at two ways and mutant 100
===================================

With ``LINES`` at 32 a bank has two ways a set, and the bench's groups that
fill, hold or evict every way of a set had been written for four. Two runs
failed on the RTL of commit 6635001:

.. code-block:: text

   fail run/test=evict: FAIL at cycle 60823, record 387: register 008 reads
   00000004, expected 00000000 under mask 00000004
   fail run/test=latency: FAIL at cycle 7393, record 347: register 028 reads
   149, above the limit 12

Neither is an RTL fault. Four tiles of one set no longer fit, so the
resident-set draws of the evict run missed and read their error beats, and
the refilled sets 5 and 11 of the latency run missed in the same way. The
case generator now reads ``CB_LINES`` and ``OP_DEPTH`` from the package and
takes every count of ways from them, and it picks the tiles of a set from
the set index of *Sassolungo-CB specification* (section Caches). The
resident-set, refilled-set, held-way and miss-behind-hits groups were seen
to fail on hand-made changes of the kind they target, each applied to a
copy of the repository in the build folder, as the table below gives. The
dropped dirty line, the split under pressure and the lines cycled through a
set were not tried on a changed RTL.

=====================================  ==========================================
Change in ``cb_bank_ctrl.sv``          First failures
=====================================  ==========================================
no line is ever marked taken by a      latency: memory mismatch at 0x0008001100
commit (the refusal of mutant 90)      (set 14), evict: at 0x0104000000 (target 3)
way 1 of sets 5 and 13 is never a      latency record 335: register 028 reads 63,
victim                                 evict record 338: STATUS reads 0x4
=====================================  ==========================================

Mutant 100 inverts the update condition of the bank latency maximum
(``rtl/cb_bank.sv``, line 498), so the maximum follows the latency of every
clock that does not raise it and reads about 9 after any idle stretch. The
latency run now ends with a quad on a tile that was never read, with the
memory's read latency at 40 cycles. It misses in every bank, so no bank can
write it sooner, and LAT_BANK_MAX must read at least 40 after it and again
after three hits on the same lines. LAT_EXPORT_MAX is held to the same lower
limit. The bench was run with the inverted condition in a copy of the
repository, and the latency run failed while the nine others passed:

.. code-block:: text

   register 028 reads 9, limits 40 to 255
   FAIL at cycle 9325, record 372: register 028 reads 9, below the limit 40
   register 028 reads 9, limits 40 to 255
   FAIL at cycle 9359, record 378: register 028 reads 9, below the limit 40

On the unchanged RTL the same reads give 78, 78 and 143, and all ten runs
pass in 340,473 clocks. The bank's mutant check has not been run on this
bench, and its draw at ``LINES`` = 32 will differ from that of run S5.
