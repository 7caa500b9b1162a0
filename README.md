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

![Routed top level of run R8 with its clock nets alone: the four banks and the compression partition named, the trunk from the clock pin on the north edge, the bar between the rows of partitions, the legs to each partition's clock pin and the local trees of the top's own registers in the channels; the square at the east edge is the monitor's keep-out](runs/cb_top_tree.png)

The routed top with every signal net is `runs/cb_top_route.png`.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their covering runs are in
`doc/design_review.rst`, the notes for chip integration are in
`doc/integration.rst` and the clock tree and cross-partition hold are
described in `doc/clocking.rst`.

## Targets and measured results

Every level is signed off. The compression partition and the bank (runs S8) and the top (run S9) say SIGNOFF PASS in whole runs with `--record`, on the same RTL and layouts, and their figures are in `runs/signoff.csv`. Flat timing closes in both modes at both corners, and every own figure meets its target (runs R6 and R8). Release 1.0 is tagged `v1.0` on commit dab10bf, and its release run S10 passed on every level (see *Release 1.0* below).

Routed figures are read at one corner a session with extracted parasitics,
5% OCV and 28 ps setup (8 ps hold) uncertainty: slow is SS, 0.63 V, 100 C
and fast is FF. Flat figures come from the flat timing run across the
levels, with each partition copy's own parasitics. Each figure names its
run, and `runs/index.rst` gives the record behind every run. The
partitions are those of run R6 and the top that of run R8, both built from
the RTL of commit c28750b by the flow of commit 8c7db46 (the partitions' flow is unchanged since commit 8698ecc). The
figures of this README are those of commit 8c7db46, on which the layouts of runs R6 and R8 were built; the sign-off runs S6 to S9 ran on those layouts from later commits, which change documents, the bench, the own checks and the sign-off configuration, not the layouts: the partitions' runs S8 from commit 65af9d4, the top's run S9 and the power run X4 from commit 43138e3, whose sign-off inputs are those of commit 2acb74e; the scan-shift run K4 used the bench and check of commit 65af9d4. The release run S10 rebuilt the layouts from a clean checkout of commit dab10bf, and each level's final DEF and netlist came out byte for byte those of runs R6 and R8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, `bench_quads_per_kcycle` | at least 1000 | 1000 | S6, S9 |
| Hit quad, export to last write, lone and with 8 fragments | at most 22 cycles | within the limit: the latency run reads `LAT_EXPORT_MAX` against 22 after each group; the exact value is not printed | S7, M8 |
| Bank boundary to write | at most 12 cycles | within the limit: the same run reads `LAT_BANK_MAX` against 12 | S7, M8 |
| Bench runs on the RTL | all | 10 of 10 runs pass (13 of 13 items of the bench check) | S6, M8, M9 |
| Mutants caught in `cb_bank`, all and control | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | M5, S8 (S6: 90% and 85% on the bench before them) |
| Mutants caught in `cb_comp`, all and control | 85% and 70% | 93.3% and 100% | M9, S8 (S6: 93.3% and 95%) |
| Mutants caught in `cb_top`, all and control | 85% and 70% | 90% and 85% | M8, S9 |
| Coverage, lines and branches (`cb_comp` / `cb_bank`) | the sign-off command's own bars | 99.2% and 98.5% / 99.0% and 97.1% | S6 |
| `cb_bank` routed setup slow / hold slow / hold fast | 0 | +13.7 / +24.0 / +8.2 ps, 0 markers | R6 |
| `cb_comp` routed setup slow / hold slow / hold fast | 0 | +32.5 / +27.6 / +9.4 ps, 0 markers | R6 |
| `cb_top` routed setup slow / hold slow / hold fast | 0 | +25.9 / +15.9 / +5.2 ps, 0 markers | R8 |
| Flat setup / hold, func, slow | 0 | +13.7 / +13.2 ps | R8 |
| Flat setup / hold, func, fast | 0 | +223.7 / +8.2 ps | R8 |
| Flat setup / hold, shift, slow | 0 | +2,291.7 / +13.2 ps | R8 |
| Flat setup / hold, shift, fast | 0 | +3,653.9 / +8.2 ps | R8 |
| Tap-to-tap spread, slow / fast | at most 20 ps | 6.9 / 6.3 ps | R8 |
| Mean insertion delay, slow | at most 595 ps | 576.1 ps | R8 |
| Register skew across the hierarchy, slow / fast | at most 100 ps | 53.7 / 36.2 ps | R8 |
| SLVT share of cells | at most 25% | 11.1% bank, 13.0% comp, 3.4% top | R8 |
| Hold-buffer area | under 10% | 2.3% bank, 2.4% comp, 8.0% top | R8 |
| Partition utilization at start, cells over the core less macros | 53% | 51.0% bank, 45.6% comp (routed 61.8% and 57.3%) | R6 |
| Top channel width | at most 12 um | 11.88 um | R8 |
| Top die area | at most 150,000 um2 | 119,084 um2 (393.44 x 302.67 um) | R8 |
| Static IR drop, partitions, VDD / VSS | at most 1% | 0.49% / 0.64% bank, 0.79% / 0.76% comp | S8 |
| Static IR drop, top, VDD / VSS | at most 2% | 1.25% / 1.34%, each partition at its own run's power (199.4 mW in all) | S9, X4 |
| `cb_comp` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; with `--release` from a clean checkout, every figure equal to the record | S6, S8, S10 |
| `cb_bank` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded; timing audit 6,928 s; with `--release` from a clean checkout, every figure equal to the record (audit 7,003 s) | S7, S8, S10 |
| `cb_top` whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels and DRC of the merged GDS among them, recorded; with `--release` from a clean checkout, every figure equal to the record | S9, S10 |

Synthesis gave 47,887 cells a bank, 26,302 in the compression partition
and 18,386 in the top's own logic, 236,236 in the slice (runs R6 and R8,
the same in run S10; specification, section 3.8). After routing a bank has 55,456 placed cells, the compression
partition 32,022 and the top's own logic 31,805, 285,651 in the slice (run
R8, without fill, tap and decap cells).

## What is closed and what is open

Closed: the specification with the sizing rule's `LINES` = 32, the planned sizes as measured and 13 macros (sections 1 and 3.8); clock gates on every register group that shares a load enable (section 4.1); `scan_en` timed in mode `shift`; the supply grid designed across the partition boundary (section 8); the edge band's cuts in the partition views; the review findings V1 to V9, each with a covering run; every level routed with no router marker and setup and hold met at both corners; flat timing in both modes at both corners; tap spread, insertion delay and skew; SLVT share, hold-buffer area (the top's from 16.7% to 8.0%, runs R5 to R8), utilization and channels; the clocking note and the integration notes; the `scan_en` multicycle of the flow's own timing, asserted in the scan-shift check (run K4, every chain of each level passing on the R6 and R8 netlists); the whole sign-off runs of every level, SIGNOFF PASS in runs S8 (partitions) and S9 (top), the bank's timing audit passing in both modes within `patience = 4` (*Run A1: path queries on the bank's layout*, section 5) and the top's DRC on the merged GDS with no judged marker; release 1.0 (run S10 and the hand-off, *Release 1.0* below).

Open, each with its record under `runs/`:
- mutants that survive the bench: 12 and 100 in the bank and 109 in the top change only latency within its limits, and the comp's 8 and 19 and the top's 0, 4, 25, 92 and 95 change no output (runs M5 to M9, *Runs M1 and M2: mutants of the RTL*, section 10); these reasons were read from the RTL and are not proved;
- the bench takes 48 s (compression partition), 49 s (bank) and 58 s (top) in runs S8 and S9 (63, 64 and 60 s in run S10, beside other work), over the 40 s at which the sign-off command notes that gatesim and mutants slow down;
- the bank's tag compare still keeps an arrival per launching flop, the cause of its slow timing audit (*Run A1: path queries on the bank's layout*, section 3);
- the sign-off command's DRC samples windows: the top's runs S8, S9 and S10 checked 248 of its 1,240, and the partitions' runs a share of theirs;
- the top's scan chains are stitched twice, by location at global placement and by cluster and gate at the tree stage; one cluster-aware stitch would be the better depth;
- the reset crossing's targets are listed twice in the top's sign-off configuration, once for each mode.

## Release 1.0

Release 1.0 hands the slice over as a hard block. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the tag rebuilds every level from the RTL to GDS, runs the sign-off command on both partitions and then on the top, each with the release bars, which compare every figure with the record in `runs/signoff.csv` (a record is written only by a run of its own, with `--record`), and then the own checks and their bad inputs. That run is S10, on commit dab10bf (tag `v1.0`): SIGNOFF PASS on every level with `--release` (27 checks in each partition, 29 in the top), every recorded figure equal to `runs/signoff.csv`, the own checks passing and each failing on its bad input. `make handoff` and `make handoff-bad` ran on the same build: 35 files with their manifest, the read-back passing, and both bad views failing it (`runs/signoff-s10.rst`). The commits after the tag change documents and run records only.

Views (`make handoff`, into `build/handoff`, with a manifest of each file's size, checksum, commit and run, and a read-back report; integration notes, section 8.1):
- the top's GDS with the partitions merged in, its LEF abstract with the pins, the monitor's keep-out and the supply pins, and its netlist with and without physical cells;
- for every level: the abstract, the netlist, parasitics and a timing model at the slow, typical and fast corners (each model written in a session of its own corner, from constraints without a port driver), and the resolved constraints of modes `func` and `shift`;
- for each partition: a budget file with its port budgets in both modes and the clock arrival at each copy's clock pin at every corner;
- the clock tree script `flow/htree.tcl`, the clocking note and the integration notes.

Known limits of the views (integration notes, section 8.3): a level's timing model holds only the arcs between its ports and port flops, so paths inside a level are covered only by its own run and by flat timing; the partition models see the banks' tied `position` inputs as free inputs; one extraction serves all three corners' parasitics; the register-file macros have a typical view only and carry a 10% derate, so figures that rest on them are estimates; the top's abstract leaves the monitor's keep-out open on M1 to M7; the top's own timing model is not read back.

Listed misses that 1.0 goes out with: the open items in the section above (mutant survivors with unproved reasons, the bench over 40 s, the bank's tag compare, the sampled DRC windows, the double scan stitch and the twice-listed crossing entries). Exact latencies are not printed; the latency rows state the limits that the bench asserts. signoff/pending holds no row.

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
| `make flat-timing` | timing across the levels with each partition copy's parasitics, in both modes at both corners, with tap spread, insertion delay and skew |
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
