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

![Placed top level, run P8](runs/cb_top_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering runs are in
`doc/design_review.rst`. The design is not signed off.

## Targets and measured results

Placed figures are after placement with setup repair at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and 28 ps setup uncertainty;
routed figures are with the clock tree and extracted parasitics. Each figure names its
run; `runs/index.rst` gives the RTL commit of every run and the record behind
it. Bench and mutant figures are from commit 962e742.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | bench, workload |
| Lone hit quad, export to last write | at most 22 cycles | 15 | bench, latency |
| 8-fragment hit quad, export to last write | at most 22 cycles | 22 | bench, latency |
| Bank boundary to write | at most 12 cycles | 9 | bench, latency |
| Bench runs on the RTL | all | 10 of 10 pass | bench |
| Code coverage, lines and branches | 90% each | 98.6% and 96.9% | C1 |
| Mutants caught, all modules and control | 85% and 70% | 86.7% and 90% | M3 |
| `cb_bank` placed WNS / TNS | 0 | +46.4 ps / 0 | P8 |
| `cb_comp` placed WNS / TNS | 0 | +44.9 ps / 0 | P8 |
| `cb_top` placed WNS / TNS | 0 | +21.6 ps / 0 | P8 |
| `cb_comp` routed, setup / hold, slow | 0 / 0 | +19.7 ps / +28.0 ps | R1 |
| `cb_comp` routed, hold, fast | 0 | +9.1 ps | R1 |
| `cb_comp` whole sign-off run | SIGNOFF PASS | fails clock slew (84.9 ps against 60) | S1 |
| `cb_bank` cells (plan 25,000; size check at most 75,000) | 75,000 | 71,265 | P6 |
| `cb_comp` cells (plan 19,000; size check at most 57,000) | 57,000 | 34,253 | P2 |
| `cb_top` cells (plan 10,000; size check at most 30,000) | 30,000 | 25,983 | P7 |
| Partition utilization at start | 53% | 53.0% bank, 52.9% comp | P2 |
| Top channel width | at most 12 um | 10.3 um (widened to 12 um from run R1, not re-measured) | K1 |
| SLVT share of cells | at most 25% | 16.6% bank, 10.7% comp, 8.3% top (placements of P2); 5.5% routed comp | K1, R1 |
| Scan chains | 24 | 24, shifted end to end | K1 |

## What is closed and what is open

Closed: the specification, the interface and the review table with every
finding covered by a run; the reference model and its unit tests; the Murphi
models of the write-back and fill protocol and of the bank pipeline
(`make model`); the RTL of every unit; the self-checking bench with ten runs,
all passing, including the sustained rate, both latency limits and directed
cases for every review finding; line and branch coverage; the mutant check
(26 of 30 and 18 of 20 caught); constraints for the
func and shift modes at every level; the flow through placement at every
level; the equivalence of the bank's placed netlist with the RTL; the
floorplan check; the four-state reset check and the scan-shift simulation
through all 24 chains; placed timing at every level (P8); the compression
partition's routed layout with setup and hold met at both corners (R1).

Open, each with its record under `runs/`:
- the bank does not route (732 opens after detailed routing, setup -149 ps
  and hold -24 ps at global route, macro write clocks arriving late), and
  the top stops at global routing on 9 short M5 edges in the middle channel
  (run R1);
- the compression partition routes clean and its whole sign-off run fails
  only the clock slew at 120 register clock pins (run S1);
- flat timing with extracted parasitics, tap spread (21.4 ps estimated
  against 20 ps), skew, hold-buffer area at the top, static IR drop at the
  top, the merged GDS, the hand-off views and `make signoff`;
- cell counts far above the plan's estimates, each within its size check;
- two mutant survivors in the bank's line state that no test yet reaches.

## Using the repository

The test command is `make ci`. It runs the lock check; the sign-off
command's design, bench and mutant checks; the four-state reset check and its
failure on a lost reset; the model's unit tests; synthesis and global
placement of the bank with its equivalence proof; the floorplan check and its
failure on a flipped macro; and the early sign-off of every level. It needs
the tools named in `tools/README.rst`, the installed `signoff` command,
Verilator, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make place` | synthesis and placement of every level, results in `build/` |
| `make bank-route`, `comp-route`, `top-route` | a level through routing and final timing |
| `make gds`, `make views` | merged GDS, and the partitions' LEF and Liberty views |
| `make flat-timing` | timing across the levels with each partition copy's parasitics |
| `make checks`, `make checks-bad` | the own checks, and each on its bad input |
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
