..
   ==========================================================================
   third-route.rst
   RTL changes after the freeze, partition views, the top's drop and
   sign-off of the rebuilt layouts
   ==========================================================================

==========================
Third routes and sign-off
==========================

1  RTL changes after the freeze
===============================

The bank's sign-off run S4 failed its RTL check, and two changes to
``rtl/cb_bank_mem.sv`` followed, each with that check as its reason. Neither
changes the bank's function: the bench passes after each (13 of 13 runs,
1000 quads a kilocycle).

==========  ==============================================  ===========================================
Commit      Report                                          Change
==========  ==============================================  ===========================================
4212808     run S4, rtl: a loop through ``queue_valid``,    each valid bit is written at a constant
            which an ``always_comb`` wrote at index         index, from its distance to the oldest
            ``ack_ptr + k``; 156 of 13,015 registers'       entry
            next states differ
245b3d3     rtl check on the netlist of 4212808 (run        ``fill_offset``, ``fill_base`` and
            X1): the loop is gone, 112 registers of         ``fill_address`` are packed arrays
            ``fill_base`` and ``fill_address`` differ;
            the check's reader takes the two-entry
            unpacked arrays for memories
==========  ==============================================  ===========================================

Run X2 ran the same check on the same netlist with the packed arrays in
the RTL: all 8 items pass (51 of 39,780 compare points, in the blend
channels' multipliers, rest on random runs). The RTL is frozen again at
245b3d3.

2  Partition views and the top's shorts
=======================================

The top's run S2 traced 22 shorts in the merged GDS (VDD to VSS among
them), while the database of the same layout had none. Both causes lay in
the step that trims the partitions' views after the abstract writer:

- The writer keeps the partition's own shapes within 1 um of its edge and
  closes each layer inside that band with one obstruction. The trim took
  out every obstruction that touched a pin. On M5 the inner obstruction
  touches every supply strap pin, so the top saw the partitions' inner M5
  as free and routed over it. The inner obstructions now stay, cut around
  the pins on their layer.
- Within the band, a shape that touches a pin is the pin's own metal. The
  trim took these out too, so that the top could reach the pins, and the
  top's router then ran other nets' wires over them. With the inner
  obstructions restored, run L1 (the LVS check alone on the rebuilt top)
  still traced 26 shorts, and a comparison of the merged GDS with the views
  found the top's wires crossing partition metal outside the pins along
  the pin edges. These shapes are now written as part of their pins, so
  that the top may join them and other nets keep their distance.

A first version of the fix cut the pins' area out of every touching
obstruction, also within the band. The rest of each pin's own wire then
stood as an obstruction at the pin's inner end, and the top's detailed
route kept 34 end-of-line markers on M3 at the compression partition's
south edge.

3  The top's drop
=================

Runs S1 and S2 read 5.45% on VDD and 6.42% on VSS at the compression
partition, against 2% for the top. Run I1 fed the top at 80 points a rail,
one over each crossing of the rail's M8 and M9 straps, in place of the
top's 10 supply pins a rail: the drop stayed at 5.4503%, to the fourth
digit. The top's supply pins are its M9 straps over their whole length, so
M9 already stands at the supply everywhere, and the drop arises below it.

The currents of run I1 show where. The check takes the partition's 57.3 mW
in at the middle of each of its 20 M5 supply pins a rail, all on the
partition's centre line: 2 to 5 mA a pin, through the one pair of V5 cuts
(11.8 ohm a cut in the check) where the nearest top M6 strap crosses the
pin, then along that 0.288 um M6 strap for up to 5.4 um to the nearest M7
strap, and along M7 to the nearest M8 strap (4 um for VSS, 2 um for VDD,
which is why VSS is worse). The partition itself draws that current over
all ten crossings of each strap, and its own drop, fed at its pins, is
within its 1%.

Denser top straps shorten only the M6 and M7 parts of that path. Bringing
the top under 2% needs less current a pin: more supply pins a rail, or the
partitions' pins on M6 or M7 with the top's M8 over them, which changes
both partitions' grids and their sign-off. That is not done in this pass;
the rows stay open with these figures.

In run S5 on layout R4 the banks count with the 65.5 mW of the bank's own
run S5, where runs S1 and S2 had only their Liberty views' power. The
worst drop moved to the banks, whose 27 supply pins a rail take their
current in the same way:

=======  ======================  ======================
Rail     Runs S1 and S2 (R2,R3)  Run S5 (R4)
=======  ======================  ======================
VDD      5.45% at ``u_comp``     4.92% at ``u_bank2``
VSS      6.42% at ``u_comp``     5.22% at ``u_bank1``
=======  ======================  ======================

4  Rebuilt layouts (R4)
=======================

The bank was rebuilt from the RTL of 245b3d3, and the top from the new
partition views. The compression partition's netlist and GDS did not
change (its synthesis gave the same netlist), so its layout stays that of
run R2, signed off in run S4; only its views were written again. Each
figure below is read at one corner a session with extracted parasitics.

The table below compares the final stages of runs R2 and R3 with run R4.

============================  ======================  ======================
Figure                        R2 bank, R3 top         R4
============================  ======================  ======================
bank setup / hold slow        +14.0 / +26.8 ps        +4.2 / +28.8 ps
bank hold fast                +9.2 ps                 +9.6 ps
bank cells                    82,302                  82,744
top setup / hold slow         +26.6 / +41.6 ps        +41.6 / +41.7 ps
top hold fast                 +10.0 ps                +14.8 ps
top cells                     40,833                  39,765
detailed route markers        0                       0
============================  ======================  ======================

The top's global route ends with one gcell edge short of a track, which
detailed routing closes. The bank's worst setup paths end in the blend
channels' multiplier registers, as in run R2. The changed netlist placed
differently, and their margin fell to +4.2 ps. Sign-off's slack check
passes on it (run S5).

Flat timing across the levels (run R4, each partition copy with its own
parasitics) gives:

=========  ========  ===========  ==========
Mode       Corner    Setup (ps)   Hold (ps)
=========  ========  ===========  ==========
func       slow      +4.2         +26.2
func       fast      +219.1       +9.3
shift      slow      +3,724.6     +26.2
shift      fast      +3,842.1     +9.3
=========  ========  ===========  ==========

The clock-tree check reads a tap spread of 16.8 ps (slow) and 15.6 ps
(fast), a mean insertion delay of 67,354 registers of 524.3 ps at the slow
corner, and a register skew of 66.4 ps (slow) and 45.5 ps (fast), all
within their limits. The own figures (run K3) are an SLVT share of 12.7%
(bank), 4.3% and 3.0%, a hold-buffer area of 1.3%, 2.3% and 8.3%, a
widest plain channel of 11.84 um, and start utilization of 52.9% in both
partitions (cells and macros over the core). The scan-shift and four-state
reset checks pass on the new netlists.

5  Sign-off of the bank (S5)
============================

The bank's whole run S5, on layout R4, passed 23 checks. Its RTL check,
which failed run S4, passes, as do slack, LVS, DRC, the electrical checks
and the mutant check (28 of 30 over all modules, 16 of 20 in control):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  mutants      3 of 3 items passed, 1898 s
   PASS  rtl          7 of 7 items passed, 2085 s
   ERROR sdc          0 of 1 items passed, 5083 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log

The command's timing audit, which sdc, clocks, constrained and exceptions
share, had traced 138 of the bank's 796 ports when its time-out ended. The
same timer answers a query from one port of the same database in under
30 ms. The four items stand in the pending list with reasons that start
with 'tool:', and the bank's configuration sets ``patience = 4``, which
has not been run. The own check ``make check-constraints`` stands in: in
both modes it finds every endpoint of the routed bank constrained and
clocked, no loop and no constraint that matches nothing, and it fails when
the clock is deleted. The run was started without ``--record``, so the
record row is missing too.

The mutant check left six survivors. Two got directed groups and four are
argued in *Runs M1 and M2: mutants of the RTL*, section 8. The bank's
mutant check has not been run on the new groups; the top's run S5 ran its
own mutant check with them and passed.

6  Sign-off of the top (S5)
===========================

The top's whole run S5, on layout R4, is the first to finish. It passed 26
checks, LVS among them with no short in the merged GDS, and the routing
check, slack, the timing audits and the mutant check (with the new bench
groups). It wrote its 15 figures to the record.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3640 s
   PASS  routing      6 of 6 items passed, 4348 s
   FAIL  drc          3 of 4 items passed, 6273 s
           fail rule/V4.S.1-2-3: 105 of 'Min. spacing between V4 : 33nm' at
           (291.95, 175.00) in cb_top, (177.56, 175.00) in cb_top, ...
   OPEN  levels       0 of 2 items passed, 0 s
           fail cb_comp: build/signoff/cb_comp/report.json says PASS, but
           changed since: rtl/cb_bank_mem.sv
   SIGNOFF FAIL cb_top (not signed off): 26 passed; failed: drc; open: ir, levels

Its DRC, on 306 of the die's 1,530 windows, found 105 V4 spacing markers,
all at the pin edges of the compression partition and bank 1: 80 along
their south edges at y = 175.0 um and 25 along the compression
partition's north edge. The partition views describe metal only, so the
top's router placed its V4 cuts at the pins without seeing the
partitions' own cuts beside them. The fix is to keep the cut shapes of
the edge band in the views as obstructions and to route the top again;
it is not done, and the item stands in the pending list.

The drop stays open as in section 3. Levels is open because the bank's
run S5 did not pass, and because the compression partition's run S4
predates the RTL changes of section 1, since its bench reads the bank's
RTL. The partition's run S5 then passed (section 7).

7  Sign-off of the compression partition (S5)
=============================================

The top's levels check found the compression partition's PASS of run S4
older than ``rtl/cb_bank_mem.sv``, which the partition's bench reads as
part of the top's RTL. Its whole run S5, on the same layout and with
``--record``, passes again:

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 878 s
   PASS  rtl          7 of 7 items passed, 1209 s
   SIGNOFF PASS cb_comp: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Its three survivors are those of run S4, argued in *Runs M1 and M2:
mutants of the RTL*, section 6.

