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

![Routed top level, run R3](runs/cb_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering runs are in
`doc/design_review.rst`. The design is not signed off.

## Targets and measured results

Routed figures are from each level's final stage, read at one corner a
session with extracted parasitics, 5% OCV and 28 ps setup (8 ps hold)
uncertainty: slow is SS, 0.63 V, 100 C and fast is FF. Flat figures are from
the flat timing run across the levels, with each partition copy's own
parasitics. Each figure names its run; `runs/index.rst` gives the commit of
every run and the record behind it. Layout figures come from the flow of
commit 3af0399 (the partitions from run R2, which that flow reproduces,
and the top from run R3); every run has the RTL of commit 98c1580.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | S3, bench |
| Lone hit quad, export to last write | at most 22 cycles | 15 | bench, latency |
| 8-fragment hit quad, export to last write | at most 22 cycles | 22 | bench, latency |
| Bank boundary to write | at most 12 cycles | 9 | bench, latency |
| Bench runs on the RTL | all | 10 of 10 pass | S3 |
| Mutants caught in `cb_comp`, all and control | 85% and 70% | 93.3% and 95% | S4 |
| `cb_bank` routed setup slow / hold slow / hold fast | 0 | +14.0 / +26.8 / +9.2 ps, 0 markers | R2 |
| `cb_comp` routed setup slow / hold slow / hold fast | 0 | +24.1 / +26.2 / +8.4 ps, 0 markers | R2 |
| `cb_top` routed setup slow / hold slow / hold fast | 0 | +26.6 / +41.6 / +10.0 ps, 0 markers, no slew miss | R3 |
| Flat setup / hold, func, slow | 0 | +14.0 / +26.2 ps | R3 |
| Flat setup / hold, func, fast | 0 | +223.0 / +9.2 ps | R3 |
| Flat setup / hold, shift, slow | 0 | +3,730 / +26.2 ps | R3 |
| Flat setup / hold, shift, fast | 0 | +3,846 / +9.2 ps | R3 |
| Tap-to-tap spread, slow / fast | at most 20 ps | 18.3 / 16.0 ps | R3 |
| Mean insertion delay, slow | at most 595 ps | 530.5 ps | R3 |
| Register skew across the hierarchy, slow / fast | at most 100 ps | 50.6 / 38.0 ps | R3 |
| SLVT share of cells | at most 25% | 11.2% bank, 4.3% comp, 3.4% top | R2, R3 |
| Hold-buffer area | under 10% | 1.6% bank, 2.3% comp, 8.9% top | R2, R3 |
| Partition utilization at start, cells and macros over the core | 53% | 53.0% bank, 52.9% comp (cells alone over the core less macros: 50.3% and 46.5%; routed 59.6% and 56.5%) | R2 |
| Top channel width | at most 12 um | 11.88 um | R3 |
| `cb_comp` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | S4 |
| `cb_bank` whole sign-off run | SIGNOFF PASS | run S4: fails rtl (a loop in the RTL, 156 registers); sdc, clocks, constrained, exceptions and record not judged (stopped by the memory limit); every other check passed | S4 |
| Mutants caught in `cb_bank`, all and control | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | S4 |
| `cb_top` whole sign-off run | SIGNOFF PASS | run S1 (R2): fails structure, crossings, electrical, IR drop and LVS, stopped by the memory limit in DRC; run S2 (R3): fails IR drop (as in S1) and LVS (22 shorts in the merged GDS); structure, crossings, electrical, routing, slack, gatesim, rtl, mutants and the other checks that had ended pass; DRC still running when recorded | S1, S2 |
| Static IR drop, top, VDD / VSS | at most 2% | 5.45% / 6.42% at the compression partition | S1, S2 |
| Static IR drop, partitions | at most 1% | pass (sign-off `ir`) in both | S3, S4 |
| Scan chains | 24 | 24, shifted end to end on the routed layouts (3,239 to 3,240 flops a bank chain) | K2 |

Cells after routing are 82,302 in a bank, 39,523 in the compression
partition and 40,833 in the top's own logic, 409,564 placed cells in all
against the plan's 129,000 (run R2); the synthesized counts are within each
level's size check.

## What is closed and what is open

Closed: the specification, the interface and the review table with every
finding covered by a run; the reference model and its unit tests; the Murphi
models of the write-back and fill protocol and of the bank pipeline
(`make model`); the RTL of every unit; the self-checking bench with ten
runs, all passing; coverage and mutants in CI; constraints for the func and
shift modes at every level; every level routed with no marker and with setup
and hold met at both corners, the top assembled with the partitions' GDS;
flat timing in both modes at both corners; tap spread, insertion delay and
register skew (run R3); the compression partition's whole sign-off run,
SIGNOFF PASS (run S4).

Open, each with its record under `runs/` and its row in `signoff/pending`:
- the bank's whole sign-off run (S4) passed its mutant check with the new
  groups (27 of 30) and every check it finished but `rtl`: the RTL check
  reads a loop through the valid bits of the bank's fill and eviction
  queue, which an `always_comb` writes at a variable index, and 156
  registers whose next states differ from the netlist's. The fix is an RTL
  change after the freeze, not yet made. The run was stopped by the memory
  limit before its timing audits ended;
- the top's first whole sign-off run (S1, layout R2) failed structure,
  crossings, LVS, the slew of the unbuffered `scan_mode` net and the top's
  static drop (5.45% and 6.42% against 2%), and was stopped by the memory
  limit in DRC. Its second run (S2, layout R3) passes structure, crossings,
  electrical and routing with the fixes and places the mirrored banks
  right, but its LVS finds 22 shorts in the merged GDS, VDD to VSS among
  them, not yet traced; DRC, levels and record had not reported when this
  was written. The drop needs a stronger grid over the partitions or more
  feed points, and levels waits for the bank;
- cell counts far above the plan's estimates, each within its size check.

Every run of the sign-off command on a level must have the machine to
itself: the bank's run takes about 34 GB, and with a second run beside it
the memory limit stopped both.

The RTL is frozen at commit 98c1580, the last commit that changed `rtl/`
(specification, section 14.4); the bank's RTL check of run S4 is the first
reason for a change after it.

## Using the repository

The test command is `make ci`. It runs the lock check; the sign-off
command's design, bench, coverage and mutant checks; the four-state reset check and its
failure on a lost reset; the model's unit tests; synthesis and global
placement of the bank with its equivalence proof; the floorplan check and its
failure on a flipped macro; and the early sign-off of every level. It needs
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
