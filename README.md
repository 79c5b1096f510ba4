# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

<img src="runs/e13_routed.png" width="320" alt="Routed layout of run E13, M1 to M7 and the M8/M9 grid">

## Targets and results

The block is not signed off. No `make signoff` has reached SIGNOFF PASS,
and every miss stands in signoff/pending with its figure. The `signoff`
command is the sign-off tool, and its verdict is the only sign-off.

Two runs give the figures below, and runs/index.rst lists every run with a
record for each.

- Run E13 holds the best routed database. It took run F2's mended database
  (clean build of commit 768d6cd) through the ECO stage's threshold-voltage
  round of commit e8b0531 and a full `signoff run`. Every check passed
  except electrical (19 slew pins at SS).
- Run F3 is the latest build. It built commit ac6bdfe from a clean checkout
  through detailed route, then ran the ECO stage of commit 12cda0c (a fix of
  a variable clash in the stage's new drive-strength step) in the same
  checkout, so it is not one clean-checkout build. Sign-off failed on setup
  (-1.0 ps), port-register skew (50.8 ps at SS) and slew. runs/signoff.csv
  holds its figures.

| Target | Limit | Run E13 (e8b0531) | Run F3 (12cda0c) |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | 1.0 |
| Match latency, cycles | at most 16 | 16 (RTL and final netlist) | 16 (RTL and final netlist) |
| Bank latency, request register to lane data | at most 4, equal in all banks | 3 in each of the eight banks | 3 in each of the eight banks |
| Cells, planned about 50,000 | at most 100,000 | 60,989 synthesised, 69,613 placed | 60,989 synthesised, 69,610 placed |
| Setup slack, SS, 1.0 GHz | 0 ps | +2.2 ps | -1.0 ps (2 endpoints) |
| Hold slack, FF | 0 ps | +5.1 ps | +2.4 ps |
| Port-register skew from the mean clock arrival | at most 50 ps | within 50 ps at SS, TT and FF | 50.8 ps at SS (3 registers), 44.5 TT, 41.0 FF |
| Clock slew, TT | at most 60 ps | 44.0 ps | 43.7 ps |
| Slew | at most 0.32 ns | 19 pins over at SS (worst 0.359 ns), 1 at TT, 0 at FF | 13 at SS, 48 at TT, 93 at FF (worst 0.379 ns) |
| Detailed-route violations | 0 | 0 | 0 |
| DRC and LVS | clean | clean (DRC on the 92 of 459 windows that the deck draws) | clean |
| Static IR drop per rail | at most 3% | 2.30% | 2.14% |
| Starting utilization | 52% | 52.00% | 52.00% |
| Outline | 1.6:1, at most 43,874 um2 | die 263.79 x 166.32 um | die 263.79 x 166.32 um |
| SLVT share of cells | at most 32% | 6.24% | 5.82% |
| Power | | 129.5 mW | 129.5 mW |

The latency figures come from zero-delay simulation of each run's final
netlist (`make netlist-latency`) and from sign-off's bench. Sign-off times
the routed database with its own extraction at SS (0.63 V, 100 C, 5% OCV,
30 ps setup uncertainty), TT and FF (hold, 8 ps uncertainty), with
typical-only SRAM views derated by 10%, so the figures on paths through the
macros are estimates.

## Status

Closed: the specification, interface, reference model and self-checking
bench (100% of lines, 99.63% of branches, 30 of 30 mutants caught); the RTL,
frozen at commit c0e0ea1; constraints for `func` and `shift`; the flow from
synthesis to GDS with the floorplan, power grid and clock tree redesigned
from their reports; detailed routing to zero violations with DRC and LVS
clean; the project's own checks, which all passed on runs E13 and F3;
`make handoff`, whose views were built and read back from the final
databases of runs E13 and F3.

Open:
- Slew on routed nets of 56 to 140 um (signoff/pending). Three attempts
  missed it: repair in the ECO round (run F2), threshold-voltage swaps of
  the drivers (run E13), stronger drivers timed on the routed extraction
  (run F3). The nets need buffering with new wires.
- The ECO stage's own timing parted from sign-off's by up to 3.3 ps of setup
  and 7.5 ps of skew on run F3, where it had agreed on run E13.
- Global placement repeated at one thread and not at eight (doc/design_review.rst,
  L14). The flow now places at one thread; no full build has used that yet.
- Release 1.0 is not cut: it waits for a clean-checkout build of the release
  commit.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (design, bench, coverage, mutants) beside the flow through global placement, then the placed and floorplan checks and the early sign-off run side by side (17 min 12 s on this machine for commit 0bb0b1b, with global placement at one thread) |
| `make signoff` | Builds every stage that is out of date up to the GDS, runs `signoff run` in both modes (`func`, `shift`) with `--record`, then the project's own checks on the final database (2 h 57 min from a clean checkout in run F2, at 8 threads and 14 for routing) |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, under build/flow |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | The stages after placement (flow/backend.mk); `make route` ends with the ECO stage: extraction, repair and routing of the changed nets, and the threshold-voltage round |
| `make handoff` | The hand-off views of the final database in build/handoff, each read back (flow/handoff.mk) |
| `make congestion-map` | Congestion maps by layer from a global route of the tree database, in an off-screen GUI session |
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
| tests/ | Generated bench cases, the queue-fill bench of sign-off's coverage and mutant checks, and the benches of the four-state, scan-shift and netlist-latency checks |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS settings and Tcl hooks, stage by stage |
| scripts/ | The project's own checks and pictures |
| signoff/ | Sign-off configuration, locked limits, IR feed points and the pending list |
| doc/ | Specification, interface, design review |
| runs/ | Run table, run records, sign-off figures and pictures |
