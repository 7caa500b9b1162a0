..
   ==========================================================================
   bank-timing.rst
   Runs P2 and P3: bank timing after placement
   ==========================================================================

=============================
Runs P2 and P3: bank timing
=============================

1  Failing paths
================

Run P1 left the bank at -448 ps after placement. The groups were the
lookup pointer into the per-line state (``u_ctrl.lookup_ptr`` to
``line_count`` and ``line_written``), the first stage of the FP16 adder
behind the multiplier (``u_src_term.product`` to ``u_combine.s1_sum``), and
pack, sRGB encode and write-mask merge into the macros' write pins.

2  Changes
==========

Run P2 computed 1-x in one stage and spread the combine adder over three
(align, add with leading-zero count, normalize and round), which kept the
latency of 9 cycles from the bank boundary to the macro write. Target
settings are looked up and registered before the channels. Line state is
read as the four ways of a set and updated through set and way decodes
instead of an index into 64 lines.

Run P3 took the macro read address from the lookup plan instead of the
issue decision. The eviction engine gets the read port in a clock after
one in which the pipe had nothing to issue, so neither can starve the
other. Queue entries keep their lookup plan, and written and dirty marks
are applied one clock after issue.

3  Result
=========

==================  ==========  ==========  ==========  ==========
Figure              P1          P2          P3          P4
==================  ==========  ==========  ==========  ==========
WNS (ps)            -448        -295        -287        -59
TNS (ns)            -1,570      -1,026      -1,014      -10
Cells               65,801      62,365      64,765      66,880
Worst path          line state  read addr   evict addr  blend s2
==================  ==========  ==========  ==========  ==========

In run P3 the synthesis tool still reported the clock out of reach by
369 ps. In that state it builds every path against the worst one, so a
40-bit adder fed from flops came out as a ripple chain of 1,150 ps. The
remaining groups at about -265 ps are the 1-x adders, the multiplier's
first stage, the commit and issue logic after the tag compare, and the
sRGB pack into the macro's write data.

Run P4 compared every line with the candidate's tile before the plan is
known, so the planned set only selects among results; victims are picked
per set from line state, the queued candidate comes from a register, and
lookup holds reach the line counts a clock late. The channel got a
dedicated 1-x (checked against the adder on all 65,536 inputs), the factor
argument is selected in the unpack stage, and the blended value is packed
a stage before the macro write, so the macro's write pins are fed from
flops. The bank lands ``rst_n`` on a local flop. Synthesis still reported
the clock missed by 99 ps on the victim pick into the line state, and the
placed worst path (-59 ps) is the factor select and partial product of the
blend's second stage.

Run P6 picked each set's victim, and whether it is dirty, from the line
state a clock ahead, landed the op's target and tile on a second set of port
flops so that all 64 lines compare against flops, split the 34-bit
line-address sum into halves, took the fill's write check from a flop, and
chose factors that need no 1-x a stage early. Synthesis then met the clock
with 16 ps to spare, and placement left -6.6 ps on three endpoints of the
unpack stage (clear-or-stored select, decode table, factor argument).

==================  ==========
Figure              P6
==================  ==========
WNS (ps)            -6.6
TNS (ps)            -9.7
Cells               71,265
==================  ==========

The bank's timing stays open by these 6.6 ps.
