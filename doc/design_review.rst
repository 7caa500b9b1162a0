.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their covering runs
.. ============================================================================

============================
Sassolungo-CB design review
============================


1  Findings
===========

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it, and only faults that could be
shown were kept. The first review found D1 to D12, and a
second review of the same plan found R1 to R6. Every finding held for the plan
as first written and is fixed in *Sassolungo-CB specification*. A covering
run marked open is not yet written.

The findings are listed below. Bench runs are named by their test name, and
the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - RGBA8, one fragment, all hits, the 16 quads of a tile in 16 clocks. A
       scoreboard by word stalls the second quad of each pair that shares a
       word for about 9 cycles, which gives 200 to 667 quads per 1000 cycles
       and a last write at E23.
     - high
     - The scoreboard tracks pixels, the 32-bit half of a word for RGBA8 and
       the word for RGBA16F.
     - workload (``quads_per_kcycle`` at least 1000), latency (adjacent
       quads sharing words)
   * - D2
     - Quads A and B of one fast-cleared tile in consecutive clocks. B reads
       CMask before A's update, both act as the first write, and A's pixel
       ends with the clear color. FMask fails the same way at distances 1
       and 2.
     - high
     - CMask updates by word and FMask updates by pixel are forwarded to
       every younger quad in the read and allocation stages.
     - fastclear (distances 1, 2 and 3), bank pipeline model
   * - D3
     - With both port flops of the top-to-compression crossing counted, a
       blended pixel touching 8 fragments has its last write at E23, against
       22 allowed.
     - high
     - The budget counts the crossing at E2, and the bank takes 9 cycles
       from its boundary with macro read and unpack in one cycle, so the
       last write is at E15 + k - 1, at most E22.
     - latency (LAT_EXPORT_MAX at most 22 and LAT_BANK_MAX at most 12, for 1
       and 8 fragments)
   * - D4
     - Writing fragment 0 of all 16 pixels of a fast-cleared tile before the
       quads' own writes gives 0.5 to 0.7 quads a clock, and a split quad's
       last write at E23 to E31. FMask needs 16 zero writes a macro per tile.
     - high
     - No materializing writes. Lines of a cleared tile are claimed dirty
       without a fill, with a written mask. Unwritten pixels read as the
       clear color and get it at write-back. FMask lines carry a zero mask.
     - fastclear (memory image after flush), workload (repeated after a fast
       clear)
   * - D5
     - 16-sample EQAA over 8 fragments with every slot used and blending.
       Every covered sample overflows, the pixel touches no fragment, and its
       source color is never popped, so the next quad blends with the wrong
       source or the credits run out.
     - high
     - Every bank gets at least one operation per quad, one that only pops
       the source where its pixel touches no fragment.
     - eqaa
   * - D6
     - ``rst_n`` falls 600 ps before an edge while ``ex_ready`` and
       ``ex_valid`` are 1. The output flop keeps ``ex_ready`` high to the
       edge, and the shader counts a quad that the slice drops. AXI valid and
       ``reg_ack`` do the same.
     - high
     - Every handshake output is the AND of its flop and the synchronized
       reset, whose assertion is asynchronous.
     - reset
   * - D7
     - A write changes target 2 from RGBA8 to RGBA16F two cycles after a
       quad of target 2 was converted as RGBA8. The bank then addresses and
       unpacks that quad as RGBA16F.
     - high
     - A target register write takes effect only after every accepted quad
       has drained (see R5), and commands enter the quad stream as tokens.
     - regs
   * - D8
     - Every macro signal pin is on one 33.6 um side. Lying down, four
       macros need 134 um of a 91 um edge, and a second row faces the first
       row's back.
     - medium
     - Macros stand upright in mirrored pairs whose pin sides face a shared
       8 um channel. The compression partition's macros stand on its west
       and east edges.
     - floorplan check in CI, seen to fail on a flipped macro
   * - D9
     - Top flops at 320 ps with a short cluster tree against partition flops
       at 595 ps give 175 to 235 ps of skew, against 100. About 131 ps of
       hold padding on 1,652 crossing bits puts hold buffers about 17% over
       their 10% area budget.
     - high
     - The top's register clusters get local trees padded to the partitions'
       latency. Scan chains are stitched within one tree branch, and delay
       cells are allowed.
     - flat timing at both corners and modes with the clock-tree check
       (run R4: register skew 66.4 ps, mean insertion delay 524.3 ps, tap
       spread 16.8 ps, hold met at +9.3 ps), hold-buffer area 8.3% at the
       top (run K3)
   * - D10
     - Top-side flops on every crossing, with the other top flops,
       converters and write-data multiplexer, give at least 8,700 cells
       before control and repeaters, and put 1,232 flops in the middle
       channel.
     - medium
     - Crossings use the partitions' own port flops. The top adds a pipeline
       flop only on a route too long for one cycle, and the skid buffer sits
       after conversion.
     - cell count of each level at first synthesis (run P1: the top's own
       logic came to 38,356 cells, so this finding stays open on size),
       placement density in the channels (run R2: the middle channel is
       capped at 20% and the core slot stands under the compression
       partition; the top routed with no marker)
   * - D11
     - A bank evicts dirty line L, with AW and W issued, then misses on L
       and issues AR. AXI does not order the read behind the write, so the
       L2 can return the old data.
     - high
     - A requester never reads a line whose write-back has not had its B
       response. It serves the line from its eviction buffer or waits.
     - write-back and fill protocol model, evict (memory answers reads
       before older writes)
   * - D12
     - A requester with no free fill buffer holds ``axi_rready`` low. Read
       data of every other requester waits behind it, while its buffer waits
       on a write that needs the arbiter.
     - medium
     - A read is issued only with buffer space reserved for all its beats,
       so ``axi_rready`` is never withheld.
     - write-back and fill protocol model (deadlock), axi
   * - R1
     - Two ways a set, with dirty lines A and B in set S. Operation 0 misses
       elsewhere and blocks the queue, operation 1 hits A, and operations 2
       and 3 miss in S and take both ways. A is evicted and refilled, so
       operation 1 loses A's update and corrupts the new line. Four ways fail
       the same way with four misses.
     - high
     - Each line counts the queued and in-flight operations that hold it. A
       held line is never a victim, and lookup stalls while every way of the
       set is held.
     - evict (hits on every way of a set held behind a head miss, then
       younger misses to the set), bank pipeline model
   * - R2
     - Red is drawn into tile T, and its line stays dirty in a bank. A fast
       clear to blue and an eliminate write blue to memory. The red line is
       later evicted over it, and an old FMask line can supply old pointers.
     - high
     - FAST_CLEAR discards the target's color lines in every bank and turns
       its CMask and FMask lines into clean, cleared lines. A command
       completes only after all its B responses, and no quad is taken while
       it runs.
     - fastclear (red drawn, fast clear, eliminate, the old lines' sets
       forced to evict, then a blend into the tile)
   * - R3
     - Target 0 is moved from surface A to surface B while A's lines are
       dirty and no quad is in flight. Their write-backs take B's base, so A's
       pixels overwrite B, and new quads to B hit A's lines. A changed clear
       color repaints unwritten pixels the same way.
     - high
     - Before a changed base, size, format or clear color takes effect, the
       target's lines in the color, FMask and CMask caches are written back
       and invalidated, and their B responses are awaited.
     - regs (rebinding a base address and a clear color with dirty lines)
   * - R4
     - All samples of an 8x pixel point to red fragment 0, and a
       half-transparent blue triangle covers four of them. The new fragment
       1 must be blue over red, so the bank reads fragment 0 and writes
       fragment 1, which lie in different lines. An operation with one lookup
       blends with stale data or changes the uncovered samples.
     - high
     - An operation names a source and a destination fragment. Both lines
       are looked up in one clock and held until the write, and the
       scoreboard is checked for both.
     - formats (splits with blending), eqaa, evict (splits whose source
       and destination lines both or either miss, held under set pressure)
   * - R5
     - The shader sends one quad a clock to target 0, so its in-flight count
       never reaches zero, and a write to its blend field is never
       acknowledged. A quad taken in the clock the count reaches zero is
       converted with the old fields and blended with the new ones.
     - high
     - ``ex_ready`` is held low from the capture of a target register write
       until every accepted quad has drained and every partition's copy is
       updated, and the write is then acknowledged. Later quads use the new
       value.
     - regs (target register writes right behind a full-rate stream, and
       writes presented while the stream keeps arriving, each acknowledged
       within 2000 cycles with no quad taken before the acknowledge)
   * - R6
     - RGBA8 pixels P and Q share a word. Q's read comes seven clocks after
       P's and meets P's masked write of the same word, which the two-port
       macro leaves undefined. CMask has the same case for neighbouring
       tiles. A clean simulation model hides it.
     - high
     - A color read that matches the full word address of that clock's
       write is delayed one clock. In the CMask and FMask macros such a read
       is replaced by the update register's copy of the word. The simulation
       models return unknown data on such a read.
     - latency (two pixels of one word 5 to 9 clocks apart), fastclear
       (neighbour tiles of one CMask word 1 to 8 clocks apart), every run
       through the macro models, bank pipeline model


2  Findings on the first implementation
=======================================

A read of the first routed implementation (its run records, the
specification, the constraints, the flow scripts and the layout pictures)
found the faults below. Each is fixed in the design or the flow, and each
has a covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``LINES`` was kept at 64, although the specification's own rule asks
       for the value between 32 and 96 that brings a bank nearest 25,000
       cells. Synthesis gave 65,801 cells a bank at 64, with the tag array
       a fifth of it, so 32 is nearest.
     - medium
     - ``LINES`` is 32: two ways a set, two data macros a bank in one
       mirrored pair, 13 macros in the slice. The bench groups written for
       four ways are written again for two.
     - run R5 (synthesis at 32, specification section 3.8); bench at two ways, 13 of 13 runs pass in sign-off run S6
   * - V2
     - The design has no clock gates. Every register that holds its value
       takes a multiplexer: a bank has 12,305 registers and grew from
       65,801 synthesized cells to 82,744 routed.
     - high
     - Register groups that share a load enable are clocked through a clock
       gate wrapper on the kit's integrated clock gate, whose test enable is
       ``scan_en``.
     - runs R5 and R6 (synthesis and placed timing, specification section 4.1); equivalence and power in sign-off run S6
   * - V3
     - Every mode held ``scan_en`` by case analysis, so the change from
       shift to capture on about 13,000 sinks a bank was timed only by the
       flow's multicycle exception.
     - medium
     - In mode ``shift`` ``scan_en`` is free and timed at the 10 ns shift
       clock, together with the clock gates' test enables.
     - flat timing of run R8 in mode ``shift`` (+2,291.7 ps setup, +13.2 ps hold at the slow corner); slack checks of sign-off run S6; the flow's multicycle asserted in the scan-shift check (run K4)
   * - V4
     - The sign-off command's timing audit of the bank traced 138 of 796
       ports in its 60-minute time-out, about 20 s a port, where the
       compression partition took 0.2 s a port.
     - high
     - The cause is traced port by port and removed where it lies in the
       design; the time-out is set from the measured rate.
     - sign-off run S6 of the bank: the timing audit passes in both modes within ``patience = 4`` (*Run A1: path queries on the bank's layout*, section 5)
   * - V5
     - The top's static drop was 4.92% (VDD) and 5.22% (VSS) against 2%,
       unchanged with 80 bump points a rail: each partition's current
       entered at the middle of its M5 supply pins through one pair of V5
       cuts.
     - high
     - The partitions' M5 straps and the top's M6 straps are designed
       together, with every strap a pin along its length and a via array at
       each crossing.
     - sign-off runs S6: 0.64% in the bank and 0.79% in the compression partition against 1%; the top's 1.24% and 1.33% against 2% counts the banks only at their timing views' power (specification, section 8.4), so the top's figure with the banks' own power is open
   * - V6
     - The partition views carried no via cuts, so the top's router placed
       V4 cuts too close to the partitions' own at their pin edges (105
       markers).
     - medium
     - The views keep the cut shapes of their 1 um edge band as
       obstructions.
     - the views of run R6 carry the edge band's cuts; sign-off run S6 of the top had checked 150 of its DRC windows, with no V4 spacing marker, when it was stopped, so the whole DRC of the top is open
   * - V7
     - Flow scripts held repeated and misplaced code: tap delay insertion in
       two stages, a duplicated closing block of the tree stages, a
       hard-coded ``scan_mode`` case, arrivals parsed from report text, the
       mirrored banks moved after the GDS merge, a repeated check for
       unmatched constraints, and no clock-tree stage in CI.
     - low
     - Each is written once at the stage where it belongs, and CI runs the
       bank through its clock tree.
     - runs F0 and F1 (*Runs F0, F1, G1 and G2: flow review, scan enable and clock gates*, section 1); CI runs the bank through its clock tree
   * - V8
     - Bank mutant 100 survived: no bench group reads a lower bound of the
       bank latency register.
     - low
     - A directed group reads the register against a lower bound.
     - *Runs M1 and M2: mutants of the RTL*, section 9 (the inverted update condition fails the latency run); section 10 (run M5: the same change, mutant 105 of that draw, fails the latency run's lower-bound read; the bank catches 29 of 30 and 19 of 20)
   * - V9
     - The top's hold-buffer area was 8.3% against 10%, and the bank's
       routed setup slack +4.2 ps.
     - low
     - Watched on the resized layouts, with any change traced to its cause.
     - runs R5 to R8 (*Runs R5 to R8: the top's hold cells*): the top's hold cells from 16.7% to 8.0% by LVT delay cells and scan chains ordered by cluster and gate; the bank's routed setup slack +13.7 ps (run R6)
