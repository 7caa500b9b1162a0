# Sassolungo-CB

Sassolungo-CB is one color render-backend slice of a graphics processor, built
in ASAP7 for a 943 ps clock (1.06 GHz). It accepts one quad a clock on a
608-bit shader export bus, keeps 2x to 8x MSAA and 16-sample EQAA color
surfaces in lossless fragment compression (CMask and FMask), blends in FP16
and writes RGBA8, sRGB and RGBA16F targets through a 256-bit AXI4 port to the
L2 slice. It has three levels: the top `cb_top`, the compression partition
`cb_comp` (placed once) and the bank partition `cb_bank` (placed four times),
with 21 two-port register-file macros.

![Placed top level](runs/cb_top_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering runs are in
`doc/design_review.rst`.

## Status

Layout figures are after placement with ideal clocks at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty. Each figure
names its run; `runs/index.rst` gives the RTL commit of every run and the
records behind them. Bench figures are from commit 36a59b6 (run B2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | bench, workload run |
| Lone hit quad, export to last write | at most 22 cycles | 15 | bench, latency run |
| Lone hit quad, bank boundary to write | at most 12 cycles | 9 | bench, latency run |
| Bench runs on the RTL | 10 of 10 | 10 of 10 | bench |
| `cb_bank` placed WNS / TNS | 0 | -59 ps / -10 ns | P4 |
| `cb_comp` placed WNS / TNS | 0 | +10 ps / 0 | P2 |
| `cb_top` placed WNS / TNS | 0 | -181 ps / -1.5 ns | P5 |
| `cb_bank` cells (estimate 25,000, size limit 75,000) | 75,000 | 66,880 | P4 |
| `cb_comp` cells (estimate 19,000, size limit 57,000) | 57,000 | 34,253 | P2 |
| `cb_top` cells (estimate 10,000, size limit 30,000) | 30,000 | 25,764 | P5 |
| Partition utilization at start | 53% | 53.0% bank, 52.9% comp | P2 |
| Top channels | at most 12 um | 10 um | P2 |
| Code coverage, lines and branches | 90% | 98.6% and 96.9% | C1 |

`LINES` is 64 (four data macros a bank).

## What is closed and what is open

Closed: the specification, the interface and the review table; the reference
model and its unit tests; the Murphi models of the write-back and fill protocol
and of the bank pipeline (`make model`); the full RTL of every unit; the
self-checking bench with ten runs, all passing on the RTL, including the
sustained rate of 1000 quads per kcycle; constraints for the func and shift
modes at every level; the flow through placement of every level; the
floorplan check, which fails on a flipped macro; equivalence of the bank's
placed netlist with the RTL.

Open: placed timing of the bank (-59 ps) and of the top's own logic
(-181 ps); the cell counts, far above the plan's estimates (the top's is
within the size check's limit); mutants; clock trees, routing, GDS and sign-off at every level; flat timing;
the own scripts for scan shift, the four-state reset check, tap spread,
insertion delay, skew, SLVT share and hold-buffer area. No whole sign-off
run has been made yet, so `signoff/pending` is not written; the design is
not signed off.

## Using the repository

The test command is `make ci`. It runs the lock check, the sign-off
command's design and bench checks, the model's unit tests, synthesis and
global placement of the bank with its equivalence proof, the floorplan check
(and its failure on a bad input) and the early sign-off of every level. It
needs the tools named in `tools/README.rst`, the installed `signoff` command,
Verilator and Python 3 with pytest (`.ci/run` installs pytest).

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make place` | synthesis and placement of every level, results in `build/` |
| `make bank-place`, `comp-place`, `top-place` | one level |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make model-faults` | each Murphi model on a broken rule, which must fail |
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
| `tests/` | the model's unit tests, the case generator and the generated cases |
| `constraints/` | SDC of each level |
| `flow/` | one script a stage of the layout flow, settings by level |
| `tools/` | tool wrappers, synthesis script, versions |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the CI driver and the floorplan check |
| `runs/` | the run table, run records and layout pictures |
