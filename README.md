# Sassolungo-CB

Sassolungo-CB is one color render-backend slice of a graphics processor, built
in ASAP7 for a 943 ps clock (1.06 GHz). It accepts one quad a clock on a
608-bit shader export bus, keeps 2x to 8x MSAA and 16-sample EQAA color
surfaces in lossless fragment compression (CMask and FMask), blends in FP16
and writes RGBA8, sRGB and RGBA16F targets through a 256-bit AXI4 port to the
L2 slice. It has three levels: the top `cb_top`, the compression partition
`cb_comp` (placed once) and the bank partition `cb_bank` (placed four times).
`LINES` is 32, so a bank has two data macros, and the slice holds 13
two-port register-file macros. Register groups that share a load enable are
clocked through 971 clock gates.

![Routed top level of run R11 with its clock nets alone: the four banks and the compression partition named, the trunk from the clock pin on the north edge, the bar between the rows of partitions, the legs to each partition's clock pin and the local trees of the top's own registers in the channels; the square at the east edge is the monitor's keep-out](runs/cb_top_tree.png)

The routed top with every signal net is `runs/cb_top_route.png`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their covering runs are in
`doc/design_review.rst`, the notes for chip integration are in
`doc/integration.rst` and the clock tree and cross-partition hold are
described in `doc/clocking.rst`.

## Targets and measured results

Every level is signed off. Run S11, `make signoff SIGNOFF_ARGS=--record` on the layouts and sign-off inputs of commit a46b733 (`runs/signoff-s11.rst`, section 4), says SIGNOFF PASS for the compression partition, the bank and the top, on the RTL of commit 01fafb4 and the layouts of runs R10 (partitions) and R11 (top), and its figures are in `runs/signoff.csv`. Run S12, `make signoff` from a clean checkout of commit d12e7d9, said SIGNOFF PASS on every level again with every figure equal to that record. Flat timing closes in both modes at every corner, and every own figure meets its target (runs R10, R11 and S11). The layouts and the RTL differ from those of release 1.0 (*Release 1.0 and the hand-off* below) by three mends, each in `runs/signoff-s11.rst`: FMask lines are found by the tile index that the export stage forms, so a quad beyond the target's width shares its tile's line; the path from `rst_n` to the seven handshake outputs has a bound; and the partitions start placement at 53% utilization by the specification's measure.

Routed figures are read at one corner a session with extracted parasitics,
5% OCV and 28 ps setup (8 ps hold) uncertainty: slow is SS, 0.63 V, 100 C
and fast is FF. Flat figures come from the flat timing run across the
levels, with each partition copy's own parasitics. Each figure names its
run, and `runs/index.rst` gives the record behind every run. The
partitions are those of run R10 and the top that of run R11, built from commit 5dd39f4 (its RTL is that of commit 01fafb4); the commits after it change documents, run records and the flat timing's corners, not the layouts. The figures of this README are those of commit a46b733, and run S12 reproduced them on commit d12e7d9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | S11 |
| Hit quad, export to last write, lone and with 8 fragments | at most 22 cycles | within the limit: the latency run reads `LAT_EXPORT_MAX` against 22 after each group; the exact value is not printed | S11 |
| Bank boundary to write | at most 12 cycles | within the limit: the same run reads `LAT_BANK_MAX` against 12 | S11 |
| Bench runs on the RTL | all | 11 of 11 runs pass (14 of 14 items of the bench check), `tile_alias` among them | B3, S11 |
| Mutants caught in `cb_bank`, all and control | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | S11 |
| Mutants caught in `cb_comp`, all and control | 85% and 70% | 93.3% (28 of 30) and 100% (20 of 20) | S11 |
| Mutants caught in `cb_top`, all and control | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | S11 |
| Coverage, lines and branches (`cb_comp` / `cb_bank`) | the sign-off command's own bars | 99.2% and 98.5% / 99.0% and 97.1% | S11 |
| `cb_bank` routed setup slow / hold slow / hold fast | 0 | +15.6 / +13.8 / +5.5 ps, 0 markers | R10 |
| `cb_comp` routed setup slow / hold slow / hold fast | 0 | +40.2 / +28.4 / +9.4 ps, 0 markers | R10 |
| `cb_top` routed setup slow / hold slow / hold fast | 0 | +36.9 / +25.4 / +13.9 ps, 0 markers | R11 |
| Flat setup / hold, func, slow | 0 | +15.6 / +23.1 ps | R11 |
| Flat setup / hold, func, typical | 0 | +160.6 / +13.5 ps | S11 |
| Flat setup / hold, func, fast | 0 | +220.3 / +5.5 ps | R11 |
| Flat setup / hold, shift, slow | 0 | +2,852.6 / +23.1 ps | R11 |
| Flat setup / hold, shift, typical | 0 | +3,513.7 / +13.5 ps | S11 |
| Flat setup / hold, shift, fast | 0 | +3,873.9 / +5.5 ps | R11 |
| `rst_n` to `ex_ready`, `reg_ack`, AXI valid and ready, slow | within the period with the port's outside budget: 443, 473, 563 ps | 301.4, 377.4, 440.4 ps (fast 178.5, 225.9, 239.3 ps) | R11 |
| Tap-to-tap spread, slow / fast | at most 20 ps | 14.6 / 9.5 ps | R11 |
| Mean insertion delay, slow | at most 595 ps | 559.0 ps | R11 |
| Register skew across the hierarchy, slow / fast | at most 100 ps | 71.1 / 35.8 ps | R11 |
| SLVT share of cells | at most 25% | 14.3% bank, 13.9% comp, 4.7% top | R10, R11 |
| Hold-buffer area | under 10% | 2.0% bank, 2.5% comp, 8.5% top | R10, R11 |
| Partition utilization at start, cells over the core less the macro footprints | 53%, within 0.5 points either way | 53.0% bank, 52.9% comp (routed 63.6% and 66.1%) | R10 |
| Top channel width | at most 12 um | 11.84 um | R11 |
| Top die area | at most 150,000 um2 | 119,665 um2 (394.31 x 303.48 um) | R11 |
| Static IR drop, partitions, VDD / VSS | at most 1% | 0.62% / 0.70% bank, 0.79% / 0.76% comp | S11 |
| Static IR drop, top, VDD / VSS | at most 2% | 1.50% / 1.56%, each partition at its own run's power (198.0 mW in all) | S11 |
| `cb_comp` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; from a clean checkout, every figure equal to the record | S11, S12 |
| `cb_bank` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; timing audit 2,356 s; from a clean checkout, every figure equal to the record | S11, S12 |
| `cb_top` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels and DRC of the merged GDS among them, recorded; from a clean checkout, every figure equal to the record | S11, S12 |

Synthesis gave 47,887 cells a bank, 25,908 in the compression partition
and 18,817 in the top's own logic, 236,273 in the slice (runs R10 and R11;
specification, section 3.8). After routing a bank has 55,157 placed cells,
the compression partition 31,360 and the top's own logic 32,563, 284,551 in
the slice (runs R10 and R11, without fill, tap and decap cells).

## What is closed and what is open

Closed: the specification with the sizing rule's `LINES` = 32, the planned sizes as measured and 13 macros (sections 1 and 3.8); clock gates on every register group that shares a load enable (section 4.1); `scan_en` timed in mode `shift`; the supply grid designed across the partition boundary (section 8); the edge band's cuts in the partition views; the review findings V1 to V9, each with a covering run; FMask lines found by target and tile index, so that quads naming one tile from different rows share its line (bench run `tile_alias`, which fails on the RTL of release 1.0); every level routed with no router marker and setup and hold met at both corners (runs R10 and R11); flat timing in both modes at every corner; the path from `rst_n` to the seven handshake outputs held to the period with the port's outside budget, its fall printed at every corner and mode that sign-off times (runs R11 and S11); tap spread, insertion delay and skew; SLVT share, hold-buffer area, start utilization at 53% by the specification's measure, checked both ways by the figure script and the floorplan check, and channels; the clocking note and the integration notes; the `scan_en` multicycle of the flow's own timing, asserted in the scan-shift check (run S11, every chain of each level passing on the R10 and R11 netlists); the whole sign-off runs S11 and S12 of every level (see above); the layouts of a clean checkout of commit a46b733 byte for byte those of runs R10 and R11 (run X5).

Open, each with its record under `runs/`:
- mutants that survive the bench: 12 and 100 in the bank and 108 in the top change only latency within its limits, and the comp's 8 and 19 and the top's 0, 4, 25, 92 and 95 change no output (runs M5 to M9 and S11, *Runs M1 and M2: mutants of the RTL*, section 10); these reasons were read from the RTL and are not proved;
- the bench's time depends on the machine's load: 31.6 to 36.2 s in run S11, under the 40 s at which the sign-off command notes that gatesim and mutants slow down, but 60 to 64 s in run S10 beside other work;
- the bank's tag compare still keeps an arrival per launching flop, the cause of its slow timing audit (*Run A1: path queries on the bank's layout*, section 3; 2,356 s in run S11);
- the sign-off command's DRC samples windows: run S11 checked 248 of the top's 1,240, 36 of the bank's 169 and 36 of the compression partition's 99;
- the top's scan chains are stitched twice, by location at global placement and by cluster and gate at the tree stage; one cluster-aware stitch would be the better depth;
- the reset crossings are listed in three entries of the top's sign-off configuration, the synchronizers' in one for each mode;
- the clock terms of a crossing at the slow corner are 77.6 ps against the 55.5 ps that the plan budgets, with the crossing's hold slack at +47.0 ps (*Sassolungo-CB clocking note*, section 4); a bank macro is clocked 29.4 ps and two FMask macros 24.4 ps ahead of their registers at the fast corner, under the planned 36 ps, and the hold paths into the macros were not listed, only the flat hold check passing (section 7);
- the top's slew buffers are added after hold repair on the routed database, where the hold repair placed weak delay cells by the driver of a long wire; placing those cells by their sink in the repair itself would be the better depth (`runs/signoff-s11.rst`, section 3);
- the quad descriptor's tile index in place of the tile coordinates has had no design review of its own (`doc/design_review.rst` covers the plan);
- no release run has been made of the present layouts (*Release 1.0 and the hand-off* below).

## Release 1.0 and the hand-off

Release 1.0 (tag `v1.0`, commit dab10bf) handed the slice over as a hard block. Its release run S10, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, passed on every level with the release bars, which compare every figure with the record in `runs/signoff.csv` (a record is written only by a run of its own, with `--record`), and its hand-off views were built and read back (`runs/signoff-s10.rst`). The three mends above change the RTL, the top's constraints and ECO stage and the partitions' floorplans, so the present layouts are not those of release 1.0, and no release run of them has been made. `make handoff` and `make handoff-bad` ran on a clean checkout of commit a46b733, whose layouts are those of runs R10 and R11 (run X5): 35 files with their manifest, the read-back passing, and both bad views failing it.

Views (`make handoff`, into `build/handoff`, with a manifest of each file's size, checksum, commit and run, and a read-back report; integration notes, section 8.1):
- the top's GDS with the partitions merged in, its LEF abstract with the pins, the monitor's keep-out and the supply pins, and its netlist with and without physical cells;
- for every level: the abstract, the netlist, parasitics and a timing model at the slow, typical and fast corners (each model written in a session of its own corner, from constraints without a port driver), and the resolved constraints of modes `func` and `shift`;
- for each partition: a budget file with its port budgets in both modes and the clock arrival at each copy's clock pin at every corner;
- the clock tree script `flow/htree.tcl`, the clocking note and the integration notes.

Known limits of the views (integration notes, section 8.3): a level's timing model holds only the arcs between its ports and port flops, so paths inside a level are covered only by its own run and by flat timing; the partition models see the banks' tied `position` inputs as free inputs; one extraction serves all three corners' parasitics; the register-file macros have a typical view only and carry a 10% derate, so figures that rest on them are estimates; the top's abstract leaves the monitor's keep-out open on M1 to M7; the top's own timing model is not read back.

Listed misses of the present layouts are the open items in the section above. Exact latencies are not printed; the latency rows state the limits that the bench asserts. signoff/pending holds no row.

## Using the repository

The test command is `make ci`. It runs the lock check; the sign-off
command's design, bench, coverage and mutant checks; the four-state reset
check and its failure on a lost reset; the model's unit tests; synthesis,
global placement and the clock tree of the bank, with the equivalence proof
of its placed netlist and the constraint and clock-slew checks of its tree;
the floorplan check and its failure on a flipped macro; and the early
sign-off of every level. It needs the tools named in `tools/README.rst`, the
installed `signoff` command, Verilator, KLayout and Python 3 with pytest
(`.ci/run` installs pytest).

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make place` | synthesis and placement of every level, results in `build/` |
| `make bank-report`, `comp-report`, `top-report` | a level through routing, the repair stage on the routed database, and final timing at each corner |
| `make gds`, `make views` | merged GDS, and the partitions' LEF and Liberty views, one corner a session |
| `make flat-timing` | timing across the levels with each partition copy's parasitics, in both modes at the slow, typical and fast corners, with tap spread, insertion delay, skew and the fall of each handshake output after `rst_n` |
| `make clock-note` | the clocking note's figures: taps, insertion by partition and cluster, the macros' early clock, clock gates, the worst crossing paths and the hold cells at crossings |
| `make checks`, `make checks-bad` | the own checks, and each on its bad input |
| `make handoff`, `make handoff-bad` | the hand-off views with their manifest and read-back, and the read-back on bad views |
| `make signoff` | every level rebuilt to GDS, the sign-off command on the two partitions side by side and then on the top, then the own checks (outside CI); `SIGNOFF_ARGS=--release` passes options to each run |
| `make model`, `make model-faults` | the Murphi models (Debian's `rumur`), and each on a broken rule |
| `make pictures` | the layout pictures under `runs/` |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |
| `python3 model/gen_tables.py` | regenerates the conversion tables |

The tools of each step and their versions are in `tools/README.rst`. The
sign-off command `signoff` (version 1.6d) is a tool that the project needs
and does not contain. A whole sign-off run of the top took up to 19.6 GB
resident (run S9); in run S10 the two partitions' runs and the hand-off
shared the machine's 48 GB.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, clocking note |
| `rtl/` | RTL, one module a file; `rtl/models/` the register files' and the clock gate's simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, table generator and Murphi models |
| `tests/` | unit tests, the case generator, generated cases, own check benches |
| `constraints/` | SDC of each level |
| `flow/` | one script a stage of the layout flow, settings by level |
| `tools/` | tool wrappers and hooks, synthesis script, versions |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, open items |
| `scripts/` | CI driver, floorplan and own checks, hand-off, pictures |
| `runs/` | the run table, run records and layout pictures |
