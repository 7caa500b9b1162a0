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

10  Survivors at two ways (runs M4 to M9)
=========================================

10.1  Bank before (run M4)
--------------------------

Run M4 is the bank's mutant check on the RTL of commit c28750b (``LINES`` =
32, clock gates in place) with the bench of commit b1decf5, run as
``signoff run signoff/cb_bank.toml --only design,bench,coverage,mutants``.
Design, bench and coverage pass. The check caught 27 of 30 mutants over all
modules (90%) and 17 of 20 in control logic (85%), and proved 4 and 2 others
equivalent. The six survivors are listed below.

======  ==============================  ==============================================
Mutant  Place                           Change
======  ==============================  ==============================================
12      ``cb_bank_ctrl.sv``, line 680   ``pending_wide[0]`` stuck at 0 in the pixel
                                        hazard
15      ``cb_bank_ctrl.sv``, line 997   bit 0 of ``line_count`` dropped from the sum
                                        with ``line_hold``, in cache line 20 (set 10, way 0)
27      ``cb_bank_ctrl.sv``, line 112   cache line 11 (set 5, way 1) reads the
                                        eviction flag of line 9 in
                                        ``line_match_ready``
100     ``cb_bank_ctrl.sv``, line 616   ``read_at_lookup`` stuck at 0 in
                                        ``fresh_head``
105     ``cb_bank.sv``, line 516        update condition of the compare copy
                                        ``latency_max`` inverted
111     ``cb_bank_ctrl.sv``, line 1028  eviction-done condition of cache line 24
                                        (set 12, way 0) inverted
======  ==============================  ==============================================

The cache lines named for mutants 15, 27 and 111 were read from the
mutated netlist of the check, where each loop over the lines is unrolled.

10.2  Groups added
------------------

Two groups were added and one was extended, in the latency and evict runs
(commit 42697a4). Each mutant was written by hand into the RTL of a copy of the repository in
the build folder, and the run holding its group failed there. The
unchanged RTL passes both runs.

======  ============================================  ================================
Mutant  Group                                         Result on the mutant
======  ============================================  ================================
15      latency: every set of every bank filled with  record 419: register 028 reads
        one tile a way, twice after an INVALIDATE,    63, above the limit 12
        then one hit quad a tile
105     latency: two quads on one pixel, back to      record 466: register 028 reads
        back, after the slow fill                     16, below the limit 40
27      evict: in every set, a quad with no coverage  8 beats differ, the first at
        claims a fast-cleared tile over a dirty       0x0106001e00 (tile 0x0F of
        line, and the tile's other 15 quads follow    target 5, set 5)
        at one a clock
111     the same group                                8 beats differ, the first at
                                                      0x0106000cc0 (tile 6 of target
                                                      5, set 12)
======  ============================================  ================================

Mutant 15 loses one from the hold count of line 20 whenever the count is
odd, so the count falls to zero while the line's operation is still in
flight and wraps below zero at its release. The count then sits near 30 and
falls by two a use, so for many uses the line is never a victim and set 10
keeps one way. The group had filled sets 5 and 11 only. It now fills all 16
sets, and after the second fill one of the hits in set 10 misses.

Mutant 105 makes the compare copy follow the latency of every clock that
does not raise the maximum. Between operations that copy reads about 9, so
hits of equal latency changed nothing and the lower bound of 40 held. The
second quad of the new pair waits in every bank for the first one's write,
so its latency (16) rises above the one before it and replaces the true
maximum (78).

Mutants 27 and 111 both let an operation on a claimed line issue while the
line's old content still waits for the eviction engine. Mutant 27 does so
for a hit at lookup on line 11, and mutant 111 for every use of line 24,
whose eviction flag it never sets. An early issue corrupts the evicted line
only if its write lands before the engine has read that word, and the
engine gets the read port only after a clock in which the pipe had nothing
it could issue. The earlier groups never kept the pipe busy behind such a
claim. In the new group, a pixel with no coverage in a quad into a
fast-cleared tile gets a pop-only operation that carries the claim but
needs no line, so it evicts the dirty line and finishes at once. The
tile's next quad hits the claimed line at lookup while the eviction is
open, and the 14 quads behind it keep the pipe issuing past that quad's
write. On either mutant the evicted tile of target 5 is written back with
target 6's colours in those pixels. Each set gets one claim a way, one
allocation apart, so that the round-robin pointer offers every way.

10.3  Survivors that stay
-------------------------

Two survivors change nothing but latency, and only within the limits of
*Sassolungo-CB specification* (section Cycle budget). Neither is
equivalent, because a latency register can read differently, and neither
is answered with a check on a figure that the specification does not fix.

- Mutant 12 drops a stall between an RGBA16F write in the first pipe stage
  and an RGBA8 read of the other half of the same set and word. A write to
  a target's format waits until every quad in flight has had its last
  write, so an RGBA16F and an RGBA8 operation in flight together belong to
  different targets. Their lines have different tags, and the pending
  write holds its line, so the two lie in different ways and macros. The
  stall protects no data, and without it the RGBA8 read issues sooner.
  The read-and-write of one word in one clock is guarded by a separate
  compare on the write stage, which the mutant leaves alone.
- Mutant 100 gives the read port to the eviction engine in the clock in
  which an operation reaches an empty queue, whenever the engine holds a
  turn. The operation has been looked up and committed, and issues from
  the queue in the next clock with the same lines and data, because the
  engine reads only lines that no ready operation can write. It loses one
  clock, at most once, since a ready operation withholds the next turn. A
  hit then writes 10 clocks after the bank boundary instead of 9, against
  12 allowed.

10.4  Bank after (run M5)
-------------------------

Run M5 repeats M4 on commit 42697a4. The table below compares the two.

=====================  ==============  ==============  =========
Draw                   Run M4          Run M5          Needed
=====================  ==============  ==============  =========
all modules            27 of 30, 90%   29 of 30, 97%   85%
control logic          17 of 20, 85%   19 of 20, 95%   70%
=====================  ==============  ==============  =========

Mutants 15 and 105 fail the latency run and mutants 27 and 111 the evict
run in M5, and 12 and 100 survive.

10.5  Compression partition (runs M6 and M9)
--------------------------------------------

Run M6 is the compression partition's mutant check on the same RTL with
the bench of commit 42697a4. It caught 28 of 30 over all modules (93%) and
19 of 20 in control logic (95%), two of them as hangs of the reset run, and
proved 1 and 2 others equivalent. The survivors are listed below.

======  =================================  ============================================
Mutant  Place                              Change
======  =================================  ============================================
8       ``cb_comp_cache.sv``, line 505     reset of ``cm_dirty`` of CMask line 52 lost
19      ``cb_comp_cache.sv``, line 949     the ``send_last`` update of state
                                           ``S_EL_WB`` made in ``S_EL_STORE`` instead
98      ``cb_comp_cache.sv``, line 943     bit 6 of ``word_index`` dropped from the
                                           step over a clean, unchanged CMask word in
                                           ELIMINATE
======  =================================  ============================================

Mutant 98 sends ELIMINATE back 64 words whenever it passes a word that
needs no write and whose index has bit 6 set. It then meets the same word
again and never ends. Only surfaces of more than 1,024 tiles have such a
word, and the fastclear run eliminated none. A group was added at the end
of the fastclear run, in which a target of 1,040 by 1 tiles, whose 65 CMask
words all start out not cleared, gets an ELIMINATE. It must read every word
and write nothing.

The group was added in commit c67ffcf. Run with the step written into
``cb_comp_cache.sv`` by hand in a copy of the repository, and again on the
check's mutated build, the fastclear run hangs in the ELIMINATE and fails
the same way in both:

.. code-block:: text

   FAIL at cycle 53075, record 351: watchdog: no progress for 20000 cycles
   in record kind 2 (0 AW without data, 0 W beats without AW, 0 B and 0
   reads pending)

Run M9 repeats M6 on commit 15996ca, where mutant 98 fails the fastclear
run. The table below compares the two runs.

=====================  ==============  ==============  =========
Draw                   Run M6          Run M9          Needed
=====================  ==============  ==============  =========
all modules            28 of 30, 93%   28 of 30, 93%   85%
control logic          19 of 20, 95%   20 of 20, 100%  70%
=====================  ==============  ==============  =========

Mutants 8 and 19 change no output, as section 6 found for the same
numbers:

- Mutant 8 keeps the dirty flag of CMask line 52 through a reset, while its
  valid flag is cleared. Every read of the dirty flag is made together
  with the valid flag (a victim's write-back and the FLUSH scan), or in
  ELIMINATE on a line that has just hit or been filled. The only way back
  to a valid line is a fill, which clears the dirty flag in the same
  clock.
- Mutant 19 moves ``send_last <= 1`` from the clock in which ``S_EL_WB``
  sends its write to ``S_EL_STORE``, the state before it, where nothing is
  sent. The flag is already 1 in both states. It is cleared only by reset
  and by the first beat of a clear-colour line in ``S_EL_SEND``, which
  stays in that state until its second beat sets the flag again, and every
  CMask line that ELIMINATE can reach was filled after the last reset with
  a request that set it.

10.6  Top (runs M7 and M8)
--------------------------

The top's mutant check draws over every instance of the slice, so that a
mutant in a partition sits in one of its copies. Run M7, on commit
42697a4, caught 27 of 30 over all modules (90%) and 15 of 20 in control
logic (75%), and proved one other equivalent. The survivors are listed
below.

======  ==================================  ==========================================
Mutant  Place                               Change
======  ==================================  ==========================================
0       ``cb_comp_cache.sv``, line 816      FMask dirty flags of the target not
                                            cleared at FAST_CLEAR
4       ``cb_bank_ctrl.sv``, line 112, in   fill flag ignored in ``way_ready``
        bank 2
25      ``cb_bank_ctrl.sv``, in bank 2      one bit of the reset value of
                                            ``line_taken`` inverted
92      ``cb_comp_cache.sv``, line 825      FMask plane counts of the target not
                                            cleared at FAST_CLEAR
95      ``cb_comp_cache.sv``, line 496      bit 4 of ``cm_return`` stuck at 0
107     ``cb_bank_ctrl.sv``, line 913, in   held flag inverted in the refusal term
        bank 2                              of ``line_taken``
108     ``cb_bank_ctrl.sv``, line 912, in   refusal term inverted for way 1 of set 0,
        bank 1                              second lookup slot
109     ``cb_bank_ctrl.sv``, line 913, in   refusal term of one way stuck at 1
        bank 3
======  ==================================  ==========================================

Mutants 107 and 108 lose the refusal of way 1 when the second lookup slot
has just taken it, in set 11 of bank 2 and in set 0 of bank 1. Mutant 107
inverts the held flag of the second slot, and mutant 108 the whole term.
The second slot holds the destination of a split, so the set-14 group,
whose operations all use the first slot, could not reach them. A group was
added to the latency run (commits c67ffcf and 15996ca). In every set, a
split copies fragment 0 of a tile into fragment 1, whose line lies in that
set, and a hit on another line of the set, the split and a miss into the
set follow each other at one a clock. The miss is then offered the split's
line while its hold is not yet counted. Each set is met twice, with the
split's line in way 0 and in way 1. The set-14 group now also runs once for
every bank, since it let bank 0 alone miss. The results are given below.

=========================================  ============================================
Build                                      Result of the latency run
=========================================  ============================================
the check's mutated build, mutant 107      ``FAIL memory at 0004001980``
the check's mutated build, mutant 108      ``FAIL memory at 0004000f40``
set 0 alone, hand-made inversion of the    ``FAIL memory at 0004000f00``, and at
second slot's held flag for way 1, in      ``0004000f40`` and ``0004000f80``
every bank
set 0 alone, hand-made inversion of the    ``FAIL memory at 0004000f00``, and at
term for way 1 of set 0 and the second     ``0004000f40`` and ``0004000f80``
slot, in every bank
=========================================  ============================================

The address 0x0004001980 is the fragment-1 line of tile 12 at position 2,
in set 11 of bank 2, and 0x0004000f40 that of tile 7 at position 1, in set
0 of bank 1. In each, the miss took the split's line and the split's colour
was lost. The group first covered set 0 alone, which caught mutant 108 but
not 107, and the sets were traced in the check's mutated netlist to find
the set of mutant 107.

The other six survivors change no output, or only latency:

- Mutant 0 is the survivor of run M3 with the same number (section 5).
  It leaves the FMask dirty flags of the cleared target set, while their
  plane counts are cleared. A dirty flag is read only together with a
  nonzero plane count, and every way to a nonzero count after the clear
  sets the flag itself, since a nonzero pointer is a change.
- Mutant 92 is the converse, again with the number of run M3. It leaves
  the plane counts of the cleared target's FMask lines stale, while their
  dirty flags are cleared. A plane count is read only with the dirty flag,
  and every update that sets the flag writes the count in the same clock.
- Mutant 95 sends the CMask flush scan back to idle after each dirty word,
  as the survivor of run M3 with the same number did (section 5).
  ``cm_return`` is loaded only with ``S_CM_FILL_REQ`` and
  ``S_FLUSH_CM_NEXT``, and only the second has bit 4 set, so the scan
  returns to idle after a write-back. The command is still requested
  there, so the engine starts it again, finds the next dirty word and makes
  the same writes in the same order. Only its duration changes, which the
  specification does not bound.
- Mutant 4 enables a macro read in bank 2 on a line whose fill is still
  pending. The operation's own readiness uses the correct flag, so it does
  not issue, and the read data is dropped. Only the macro's read pins
  change, in clocks in which no output uses them.
- Mutant 25 sets one flag of ``line_taken`` in bank 2 during reset. The
  flags are rewritten in every clock after reset, and no operation can
  reach the bank's lookup in the first clock after its reset ends.
- Mutant 109 refuses one way of a set for the clock after every lookup in
  that set through one slot, in bank 3. A refused victim makes the lookup
  wait one clock, and lookups are in order, so nothing else commits
  meanwhile and the refusal has ended when it tries again. Only the
  latency of a miss changes, by one clock.

Run M8 repeats M7 on commit 15996ca. Mutants 107 and 108 now fail the
latency run, and the six survivors above remain. The table below compares
the two runs.

=====================  ==============  ==============  =========
Draw                   Run M7          Run M8          Needed
=====================  ==============  ==============  =========
all modules            27 of 30, 90%   27 of 30, 90%   85%
control logic          15 of 20, 75%   17 of 20, 85%   70%
=====================  ==============  ==============  =========

A first run of the top's check on commit c67ffcf was stopped when the
latency cases were regenerated under it, and is not counted.

10.7  Bench cycles and run times
--------------------------------

The groups above lengthen three runs, as the table below gives. Cycles are
those that each run prints, and times are the wall times that each run
prints in the bench check of runs M4 and M8. Both checks ran on a shared
machine, whose load average was between 8 and 25 at the time, so the times
vary more than the cycles do (the regs run, which did not change, took
8.3 s in M4 and 11.7 s in M8).

=========  ===============  ===============  ========  ========
Run        Cycles, b1decf5  Cycles, 15996ca  M4 (s)    M8 (s)
=========  ===============  ===============  ========  ========
workload   11,691           11,691           1.7       2.0
formats    30,967           30,967           3.7       4.4
eqaa       31,063           31,063           3.7       5.0
fastclear  29,973           33,354           3.9       5.5
evict      58,478           66,781           7.5       8.0
axi        24,105           24,105           3.1       3.2
regs       75,626           75,626           8.3       11.7
reset      6,697            6,697            1.3       1.1
latency    9,795            29,025           1.4       4.7
random     62,038           62,038           8.4       8.8
all        340,433          371,347
=========  ===============  ===============  ========  ========

The check reports 43 s in all for M4 and 54 s for M8, both above the 40 s
that *Sassolungo-CB specification* (section Testbench) allows. The runs
were over that figure before these groups at the load of the machine, and
at the rate of M4 the new total of cycles would take about 47 s. The
latency run grew most, by the sixteen sets of the misses behind a split.

10.8  What was not run
----------------------

- The bank's check was not repeated on commit 15996ca, whose groups were
  added for the compression partition and the top. They add checks and
  remove none, and the bench passes on the unchanged RTL in runs M8 and
  M9, which make the same ten runs on the same RTL.
- The bench ran in Verilator alone, through the sign-off command and with
  the same options in the build folder. It was not run in the simulator
  of the flow.
- The latency-only mutants 12, 100 and 109 survive, and so do the mutants
  that change no output (8 and 19 in the compression partition, and 0, 4,
  25, 92 and 95 in the top). Their reasons above rest on reading the RTL,
  since the check's prover did not decide them.
