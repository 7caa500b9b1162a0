..
   ==========================================================================
   bank-audit.rst
   Run A1: why the bank's timing audit runs out of time
   ==========================================================================

=========================================
Run A1: path queries on the bank's layout
=========================================

1  Cause
========

In run S5 the sign-off command's timing audit of the bank had written the
results of 138 of its 796 ports in func mode, and of 130 in shift mode,
when the 60-minute time-out ended. The same audit of the compression
partition finished in 9 minutes, both passes over its 971 ports included.
The audit asks one path query for each port, from the port for an input
and to the port for an output, once before and once after the exceptions.
Run A1 loaded the R4 layout of the bank and the R2 layout of the
compression partition with their SS parasitics, the SS libraries and the
partition's constraints, in OpenROAD at one thread, and timed such queries
for a sample of every bus.

The time of a query does not follow the port. Every input port of the bank
lands on a port flop, so no cone holds more than 9 cells, yet every query
from an input takes 9 to 15 s, also from ``scan_en``, which is held by
case analysis and reaches nothing. A query to an output takes under 15 ms.
The cost of a query from a startpoint grows with the number of paths that
the timer holds, and the bank holds 49.4 million of them against 2.2
million in the compression partition.

The query log shows a port row (port, direction, first and repeated query
in seconds, path ends, cone cells, cone registers) and the busiest
endpoint with its launching registers and its first stored arrivals:

::

   cfg_data[0]     input   8.825983  8.822892  2  5  1
   scan_en         input   10.75405  11.297512 0  1  0
   done_valid      output  0.000219  0.000101  2  4  1
   busiest         u_ctrl.line_fill[21]$_SDFFE_PP0P_/D  startpoints 2113  cone_cells 11111
   busiest_start   u_ctrl.line_tag 1728
   busiest_tag     8494 default ^max clk ^ clk_src clk crpr_pin op_key_q\[0\]$_DFF_P_/CLK max
   busiest_tag     14658 default ^max clk ^ clk_src clk crpr_pin op_key_q\[10\]$_DFF_P_/CLK max

With 5% OCV the timer keeps one arrival for each launching register whose
clock path can earn its own pessimism credit, and drops it only where it
trails the latest arrival by more than that credit. The tag compare in
``cb_bank_ctrl`` compares the tags of all 64 lines (1,728 flops of
``line_tag``) with both candidates' keys in one clock, through logic of
equal depth, so the arrivals stay within the credit of one another. All of
them survive into the match vector, and from there through hit, stall and
allocation into the line state and the queue entries. The busiest
endpoint, ``u_ctrl.line_fill[21]``, holds 1,585 paths from 2,113 launching
registers, 1,728 of them ``line_tag``. The compression partition keeps its
tile and pointer state in macros, and its busiest endpoint holds 91 paths
from 156 registers.

The timer's own counts show the spread:

=================================  ==============  ==============  ==============
Figure                             cb_bank (R4)    cb_bank (R4),   cb_comp (R2)
                                                   no CRPR
=================================  ==============  ==============  ==============
Clock infos                        25,926          4               13,694
Tags                               53,584          1,740           29,080
Stored paths                       49,427,264      1,367,180       2,173,107
Paths at endpoints                 5,045,628       n/a             124,462
Full update (s)                    304 to 428      9.8             30.5 to 39.1
Query from an input (s)            8.8 to 15.4     0.24 to 0.36    0.21 to 0.53
Query to an output (ms)            0.06 to 12.2    0.8             0.07 to 6.8
=================================  ==============  ==============  ==============

The 9,300 endpoints of ``u_ctrl`` hold 4.71 of the bank's 5.05 million
endpoint paths. The column without common path pessimism removal is a
diagnosis only. It brings the bank's queries to the compression
partition's speed, but the bank's worst setup slack in the same session
falls from +10.8 to -12.8 ps, so sign-off keeps the removal. Both
partitions have the one clock, the same derates, reference pins and case
analysis, and neither has a clock gate or latch in its RTL.

2  Time of the whole audit
==========================

The sample holds 37 inputs and 20 outputs of the bank in func mode and 7
inputs and 3 outputs in shift mode, each queried twice, and 33 inputs and
14 outputs of the compression partition. The bank's constraints hold no
exception in either sign-off mode, so the passes before and after the
exceptions ask the same queries. The design-wide queries were timed once
in func mode, and the shift column reuses them, because both modes hold
the same 49.4 million paths. The table below scales the mean query time to
the bank's 432 inputs and 361 outputs.

=====================================  ==============  ==============
Step, per mode                         func            shift
=====================================  ==============  ==============
Load and constraints                   8 to 9 min      8.2 min
Full update                            5 to 7 min      6.2 min
Inputs, 432 x mean query               88 min          99 min
Outputs, 361 x mean query              under 5 s       under 5 s
Clock to clock, every endpoint         1.3 min         1.3 min
Every register to the clock, max/min   12.3 min        12.3 min
Both passes                            203 min         225 min
All inputs at once                     4.9 min         4.9 min
Every endpoint                         0.9 min         0.9 min
Whole audit                            3.7 h           4.1 h
=====================================  ==============  ==============

The mean query took 12.2 s in func mode and 13.8 s in shift mode. These
figures are from one process at a time on a machine that ran other work at
the same time. In run S5 both modes ran at once, at about 20 s a port,
which puts each mode over 5 h. The configuration's ``patience = 4`` (240
minutes) is therefore not enough for shift mode even alone.

3  Fix
======

The cause lies in the design. The compare result must come from flops, so
that the logic after it starts from the 128 bits of the two match vectors
instead of from 1,782 tag and key flops. This needs a stage that compares
each candidate a clock ahead, with the bit of a line that a commit
rewrites in that clock taken from the commit. It must fit the latency
table, in which the 8-fragment hit quad already takes all 22 cycles, so it
has to overlap the queue write rather than add a cycle. The busiest cones
would then start from about 460 registers instead of 2,113. Halving
``LINES`` to 32 halves ``line_tag``, but those cones would still start
from about 1,250 registers.

4  Not checked
==============

Neither change has been built, so the audit time after a fix is not
measured. The sample is 57 of the bank's 793 timed ports. The queries ran
alone, not inside the sign-off command, and its checks of constraints,
loops and coverage of exceptions were not timed.
5  Run S6
=========

The bank of run R6 (``LINES`` = 32, clock gates) was signed off in run S6
with ``patience = 4``. Its timing audit ran both modes at once, each as
one process at one thread, beside other layout and sign-off work. Each
mode asked two queries a port, before and after the exceptions, and the
log of each pass was read at intervals to give the rates below.

=====================================  ==============  ==============
Figure                                 func            shift
=====================================  ==============  ==============
ports of the first pass at 12:58       128             147
ports of the first pass at 13:33       789             790
mean rate of the first pass            about 19 a min  about 18 a min
sign-off checks of the audit           pass            pass
=====================================  ==============  ==============

The audit finished inside the time-out, and the checks ``sdc``,
``clocks``, ``constrained`` and ``exceptions`` passed, 8,554 s into the
whole run (about 2 h 10 min of it in the audit). The halved tag array of
``LINES`` = 32 and the clock gates brought the rate from about 2 ports a
minute (run S5 on R4) to about 18. The pipelined tag compare of section 3
was not built, so the cause found there stays in the design.
