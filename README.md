# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

![LAYOUT_CAPTION](LAYOUT_PICTURE)

## Targets and results

The table gives each target of the hand-off sheet against the figure measured
so far, with the run that measured it. runs/index.rst lists every run, with one
record for each.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
TARGET_ROWS

FIGURE_NOTE

## Status

STATUS_TEXT

The design is not signed off. Every known miss is listed in signoff/pending
with its figure.

## RTL freeze

The RTL is frozen at commit c0e0ea1. From there on, an RTL change needs a
reason from a report, a review or a failing test, which its commit message
gives. The outline that the starting utilization of 52% gives (run N1) is:

| Item | Value |
|---|---|
| Die | 263.79 x 166.32 um, 43,873.6 um2 |
| Core | 259.47 x 162.00 um at (2.16, 2.16), 42,034.1 um2 |
| Core utilization at the floorplan | 52.00% (synthesised cells and macros over the core) |
| Aspect ratio | 1.6:1 |

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (design, bench, coverage, mutants), the flow through global placement, the placed and floorplan checks and the early sign-off run (about 45 minutes on this machine) |
| `make signoff` | Builds every stage that is out of date up to the GDS, runs `signoff run` in both modes (`func`, `shift`) with `--record`, then the project's own checks on the final database (about three hours from a clean checkout) |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, under build/flow |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | The stages after placement (flow/backend.mk) |
| `make report-place`, `report-cts`, `report-grt`, `report-final` | Setup at the slow corner, hold at the fast corner, skew and area of a stage |
| `make check-floorplan` | Utilization as the specification defines it, macro rows, keep-outs and scan targets |
| `make check-slvt` | The SLVT share of the standard cells, against 32% |
| `make four-state` | Four-state Icarus simulation: no control output is unknown after reset |
| `make scan-shift` | Zero-delay netlist simulation that shifts a pattern through all eight scan chains |
| `make netlist-latency` | Zero-delay netlist simulation of the latency case: match latency, and bank latency in each bank |
| `python3 model/gen_cases.py` | Writes the bench cases in tests/cases from the reference model |
| `FEED_DB=... FEED_OUT=signoff/sandperch_mf.power.toml openroad -exit scripts/feed_points.tcl` | Writes the IR feed points from a floorplan database |

The own checks take `CHECK_DB` or `GATE_DB` (default: the final database).
`build/` may be a link to a cache folder; nothing under it is committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the project's SRAM models in rtl/models |
| tb/ | Top-level testbench |
| model/ | Python reference model and the case generator |
| tests/ | Generated bench cases, and the benches of the four-state, scan-shift and netlist-latency checks |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS settings and Tcl hooks, stage by stage |
| scripts/ | The project's own checks and pictures |
| signoff/ | Sign-off configuration, locked limits, IR feed points and the pending list |
| doc/ | Specification, interface, design review |
| runs/ | Run table, run records, sign-off figures and pictures |
