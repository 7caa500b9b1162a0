# Sassolungo-CB

Sassolungo-CB is one color render-backend slice of a graphics processor, built
in ASAP7 for a 943 ps clock (1.06 GHz). It accepts one quad a clock on a
608-bit shader export bus, keeps 2x to 8x MSAA and 16-sample EQAA color
surfaces in lossless fragment compression (CMask and FMask), blends in FP16
and writes RGBA8, sRGB and RGBA16F targets through a 256-bit AXI4 port to the
L2 slice. It has three levels: the top `cb_top`, the compression partition
`cb_comp` (placed once) and the bank partition `cb_bank` (placed four times),
with 21 two-port register-file macros. `LINES` is 64, so a bank has four data
macros.

![Routed top level, run R4](runs/cb_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering runs are in
`doc/design_review.rst`. The design is not signed off.

## Targets and measured results

Routed figures are from each level's final stage, read at one corner a
session with extracted parasitics, 5% OCV and 28 ps setup (8 ps hold)
uncertainty: slow is SS, 0.63 V, 100 C and fast is FF. Flat figures are from
the flat timing run across the levels, with each partition copy's own
parasitics. Each figure names its run; `runs/index.rst` gives the commit of
every run and the record behind it. The bank and the top are those of run
R4, built by the flow of commit 82f2fbd from the RTL of commit 245b3d3; the
compression partition is that of run R2 (flow of commit 3af0399), whose
RTL has not changed since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | S5 (top), bench |
| Lone hit quad, export to last write | at most 22 cycles | 15 | S5 (top), bench latency run |
| 8-fragment hit quad, export to last write | at most 22 cycles | 22 | S5 (top), bench latency run |
| Bank boundary to write | at most 12 cycles | 9 | S5 (top), bench latency run |
| Bench runs on the RTL | all | 10 of 10 pass | S5 (top) |
| Mutants caught in `cb_comp`, all and control | 85% and 70% | 93.3% and 95% | S4, S5 |
| Mutants caught in `cb_bank`, all and control | 85% and 70% | 93.3% (28 of 30) and 80% (16 of 20) | S5 |
| `cb_bank` routed setup slow / hold slow / hold fast | 0 | +4.2 / +28.8 / +9.6 ps, 0 markers | R4 |
| `cb_comp` routed setup slow / hold slow / hold fast | 0 | +24.1 / +26.2 / +8.4 ps, 0 markers | R2 |
| `cb_top` routed setup slow / hold slow / hold fast | 0 | +41.6 / +41.7 / +14.8 ps, 0 markers | R4 |
| Flat setup / hold, func, slow | 0 | +4.2 / +26.2 ps | R4 |
| Flat setup / hold, func, fast | 0 | +219.1 / +9.3 ps | R4 |
| Flat setup / hold, shift, slow | 0 | +3,724.6 / +26.2 ps | R4 |
| Flat setup / hold, shift, fast | 0 | +3,842.1 / +9.3 ps | R4 |
| Tap-to-tap spread, slow / fast | at most 20 ps | 16.8 / 15.6 ps | R4 |
| Mean insertion delay, slow | at most 595 ps | 524.3 ps | R4 |
| Register skew across the hierarchy, slow / fast | at most 100 ps | 66.4 / 45.5 ps | R4 |
| SLVT share of cells | at most 25% | 12.7% bank, 4.3% comp, 3.0% top | K3 |
| Hold-buffer area | under 10% | 1.3% bank, 2.3% comp, 8.3% top | K3 |
| Partition utilization at start, cells and macros over the core | 53% | 52.9% bank, 52.9% comp (cells alone over the core less macros: 50.2% and 46.5%; routed 59.8% and 56.5%) | K3 |
| Top channel width | at most 12 um | 11.84 um | K3 |
| `cb_comp` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (again at RTL 245b3d3, whose bank files its bench reads) | S4, S5 |
| `cb_bank` whole sign-off run | SIGNOFF PASS | FAIL: 23 checks pass (rtl, slack, mutants, LVS and DRC among them); the timing audit behind sdc, clocks, constrained and exceptions had not finished at its 60-minute time-out (rows marked 'tool:', with `make check-constraints` standing in, which passes); no record row | S5 |
| `cb_top` whole sign-off run | SIGNOFF PASS | FAIL: 26 checks pass (LVS, routing, slack, timing audits, mutants among them); DRC finds 105 V4 spacing markers at the partitions' pin edges; IR drop and levels open | S5 |
| Static IR drop, top, VDD / VSS | at most 2% | 4.92% at a bank / 5.22% at a bank | S5 |
| Static IR drop, partitions | at most 1% | pass (sign-off `ir`) in both | S4, S5 |
| LVS of the merged top | no short | no short (22 in run S2) | S5 |
| Scan chains | 24 | 24, shifted end to end on the routed netlists (3,239 to 3,240 flops a bank chain) | K3 |

Cells after routing are 82,744 in a bank, 39,523 in the compression
partition and 39,765 in the top's own logic, 410,264 placed cells in all
against the plan's 129,000 (runs R2 and R4); the synthesized counts are
within each level's size check.

## What is closed and what is open

Closed: the specification, the interface and the review table with every
finding covered by a run; the reference model and its unit tests; the Murphi
models of the write-back and fill protocol and of the bank pipeline
(`make model`); the RTL of every unit; the self-checking bench with ten
runs, all passing; coverage and mutants in CI; constraints for the func and
shift modes at every level; every level routed with no marker and with setup
and hold met at both corners, the top assembled with the partitions' GDS
and free of shorts; flat timing in both modes at both corners; tap spread,
insertion delay and register skew (run R4); the compression partition's
whole sign-off run, SIGNOFF PASS (runs S4 and S5).

Open, each with its record under `runs/` and its row in `signoff/pending`:
- the bank's whole sign-off run (S5, layout R4) passes 23 checks, the RTL
  check among them after the two RTL changes that its run S4 called for.
  The sign-off command's timing audit, behind its sdc, clocks, constrained
  and exceptions checks, had traced 138 of the bank's 796 ports at its
  60-minute time-out. These four rows start with 'tool:', and the own check
  `make check-constraints` stands in for them (every endpoint of the routed
  bank constrained and clocked in both modes, no loop, no constraint that
  matches nothing). The configuration now gives the bank four times the
  time-out (`patience`), which has not been run, and the run has no record
  row;
- the top's whole sign-off run (S5, layout R4), the first to finish,
  passes 26 checks, LVS with no short among them after the fix to the
  partition views. Its DRC finds 105 V4 spacing markers where the top's
  cuts meet the partitions' pins, since the views carry no cut shapes; the
  fix (the edge band's cuts in the views, and a new top route) is not
  made. Levels is open while the bank's run fails; the compression
  partition's run S5 passes again after the bank's RTL changes, which its
  bench reads;
- the top's static drop (4.92% on VDD and 5.22% on VSS at the banks, run
  S5, against 2%). The check takes each partition's current in at the
  middle of each of its M5 supply pins, and the fix needs more supply pins
  a rail or partition pins on a higher layer (*Third routes and sign-off*,
  section 3);
- cell counts far above the plan's estimates, each within its size check.

Every run of the sign-off command on a level must have the machine to
itself: the bank's and the top's runs each take over 40 GB at their peak.

The RTL is frozen at commit 245b3d3 (specification, section 14.4), after
two changes to the bank's fill and eviction logic that the bank's RTL check
called for; neither changes its function.

## Using the repository

The test command is `make ci`. It runs the lock check; the sign-off
command's design, bench, coverage and mutant checks; the four-state reset check and its
failure on a lost reset; the model's unit tests; synthesis, global
placement and the clock tree of the bank, with the equivalence proof of its
placed netlist and the constraint and clock-slew checks of its tree; the
floorplan check and its failure on a flipped macro; and the early sign-off of every level. It needs
the tools named in `tools/README.rst`, the installed `signoff` command,
Verilator, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make place` | synthesis and placement of every level, results in `build/` |
| `make bank-report`, `comp-report`, `top-report` | a level through routing, the repair stage on the routed database, and final timing at each corner |
| `make gds`, `make views` | merged GDS, and the partitions' LEF and Liberty views, one corner a session |
| `make flat-timing` | timing across the levels with each partition copy's parasitics, in both modes at both corners, with tap spread, insertion delay and skew |
| `make checks`, `make checks-bad` | the own checks, and each on its bad input |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level, then the own checks (outside CI, about three hours) |
| `make model`, `make model-faults` | the Murphi models (Debian's `rumur`), and each on a broken rule |
| `make pictures` | the layout pictures under `runs/` |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |
| `python3 model/gen_tables.py` | regenerates the conversion tables |

The tools of each step and their versions are in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module a file; `rtl/models/` the register files' simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, table generator and Murphi models |
| `tests/` | unit tests, the case generator, generated cases, own check benches |
| `constraints/` | SDC of each level |
| `flow/` | one script a stage of the layout flow, settings by level |
| `tools/` | tool wrappers, synthesis script, versions |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, open items |
| `scripts/` | CI driver, floorplan and own checks, pictures |
| `runs/` | the run table, run records and layout pictures |
