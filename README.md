# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

![Placement of run P3 coloured by unit, flops in colour, other cells grey, macros dark](runs/p3_placement.png)

## Targets and results

The table gives each target of the hand-off sheet against the figure measured so
far, with the run that measured it. Figures from runs before routing use ideal
clocks and placement parasitics, and rest on typical-only SRAM models, so they
are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | bench `workload`, P3 (e6f5485) |
| Match latency, cycles | at most 16 | 16 | bench `latency`, P3 (e6f5485) |
| Bank latency spread, cycles | 0 | 0 | bench `latency`, P3 (e6f5485) |
| Bank latency, request register to lane data | at most 4 | 3 by construction; the netlist measurement is not written yet | specification 3.2 |
| Cells, planned about 50,000 | at most 100,000 | 57,543 after synthesis | P3 (e6f5485) |
| Setup slack, slow corner, 1.0 GHz, ideal clock | 0 ps | -72.8 ps after detailed placement | P3 (e6f5485) |
| Hold, fast corner | no violation | none after detailed placement | P3 (e6f5485) |
| Starting utilization | 52% | 52.00% | P3 (e6f5485) |
| Outline | about 1.6:1 | core 257.47 x 160.92 um | P3 (e6f5485) |
| SLVT share of cells | at most 32% | not measured by a project script yet | |
| Static IR drop per rail | at most 3% | not run | |
| Sign-off at the targets | SIGNOFF PASS | not run past placement | |

The bench figures come from `signoff run signoff/sandperch_mf.toml --only
lock,design,bench,coverage,mutants` in the CI run of P3. The flow figures are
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
- Placed setup timing misses the aim of -50 ps by 23 ps (run P3). The causes
  are the fanout of the issue decision across the die, the unregistered writer
  data into the banks and the hash bytes' trip from the byte buffer; the fixes
  are RTL changes listed in the P3 record.
- Clock tree, routing, GDS and the full sign-off run in both modes.
- The project's own netlist latency, scan-shift and four-state simulations,
  and the SLVT and IR figures.
- Mutant survivors (four in the last CI run) have no better test yet.
- RTL freeze.

The design is not signed off. Every known miss is listed in signoff/pending.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through global placement, the early sign-off run and the floorplan check |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, under build/flow |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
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
