# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

![Placement of run P4: flops coloured by unit, other cells grey, macros dark](runs/p4_placement.png)

## Targets and results

The table gives each target of the hand-off sheet against the figure measured so
far, with the run that measured it. Figures from runs before routing use ideal
clocks and placement parasitics, and rest on typical-only SRAM models, so they
are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | bench `workload`, P4 (194a76b) |
| Match latency, cycles | at most 16 | 16 | bench `latency`, P4 (194a76b) |
| Bank latency spread, cycles | 0 | 0 | bench `latency`, P4 (194a76b) |
| Bank latency, request register to lane data | at most 4 | 3 by construction; the netlist measurement is not written yet | specification 3.2 |
| Cells, planned about 50,000 | at most 100,000 | 60,780 after synthesis | P4 (194a76b) |
| Setup slack, slow corner, 1.0 GHz, ideal clock | 0 ps | -19.7 ps after detailed placement | P4 (194a76b) |
| Setup slack after the clock tree and global route | 0 ps | -340.6 ps, repair stopped | R1 (e6f5485) |
| Hold, fast corner | no violation | 66 before the clock tree; none after it in R1 | P4, R1 |
| Starting utilization | 52% | 52.00% | P4 (194a76b) |
| Outline | about 1.6:1 | core 257.47 x 160.92 um | P4 (194a76b) |
| SLVT share of cells | at most 32% | 6.43% after detailed placement (`make check-slvt`) | P4 (194a76b) |
| Static IR drop per rail | at most 3% | not run | |
| Sign-off at the targets | SIGNOFF PASS | not run past global route | |

The bench figures come from `signoff run signoff/sandperch_mf.toml --only
lock,design,bench,coverage,mutants` in the CI run of P4. The flow figures are
the flow's own reports at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps
setup uncertainty) with placement parasitics and typical-only SRAM views, so
they are estimates. runs/index.rst lists every run.

## Status

Closed: the specification and interface (doc/), the review table
(doc/design_review.rst), the reference model and generated cases, the
full-size RTL at two lanes, the self-checking bench with coverage and mutants
in CI, functional and shift constraints, and the flow through detailed
placement on the designed floorplan with scan chains.

Open:
- Placement meets the aim of 5% of the period (run P4, -19.7 ps in the
  head-pointer update), but the clock tree and routing do not close yet. The
  trial R1 (on the netlist of P3) stopped at global route with -340.6 ps: the
  byte-buffer clock gates sit on the shallow macro branch of the tree, and
  `scan_en` is an unbuffered net of 7,880 pins.
- Detailed routing, GDS and the full sign-off run in both modes.
- The project's own netlist latency and scan-shift simulations, the IR
  figure, and the SLVT share on a routed database. The four-state simulation
  runs on the RTL only.
- Four mutant survivors of the last CI run have no better test yet.
- RTL freeze.

The design is not signed off. Every known miss is listed in signoff/pending.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through global placement, the placed and floorplan checks and the early sign-off run (about 40 minutes on this machine) |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, under build/flow |
| `make cts`, `make grt`, `make route`, `make final` | The stages after placement (flow/backend.mk), not yet run to the end |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-slvt` | The SLVT share of the standard cells, against 32% |
| `make four-state` | Four-state Icarus simulation: no control output is unknown after reset |
| `python3 model/gen_cases.py` | Writes the bench cases in tests/cases from the reference model |

`build/` may be a link to a cache folder; nothing under it is committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the project's SRAM models in rtl/models |
| tb/ | Top-level testbench |
| model/ | Python reference model and the case generator |
| tests/cases/ | Generated bench cases |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS settings and Tcl hooks |
| scripts/ | Project checks and pictures |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| doc/ | Specification, interface, design review |
| runs/ | Run table, run records and pictures |
