# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

<img src="runs/g1_routed.png" width="320" alt="Routed layout of run G1, M1 to M7 and the M8/M9 grid">

## Targets and results

The block is not signed off. No `make signoff` has reached SIGNOFF PASS,
and every miss stands in signoff/pending with its figure. The `signoff`
command is the sign-off tool, and its verdict is the only sign-off.

Two runs give the figures below, and runs/index.rst lists every run with a
record for each.

- Run G1 is the latest build and the first clean-checkout build of one
  commit with the current flow: commit fd14cb2, built by one `make signoff`
  with no step run by hand (2 h 43 min). Setup, hold and port-register skew
  met. Sign-off failed on one router marker (M3 spacing to a macro), clock
  slew at TT on one leaf of the tree, and slew on the loads of one net.
  runs/signoff.csv holds its figures. The integration notes and the
  specification's clock and physical sections quote run E13's database.
- Run E13 holds the other routed database that met timing. It took run
  F2's mended database (clean build of commit 768d6cd) through the ECO
  stage's threshold-voltage round of commit e8b0531 and a full `signoff
  run`. Every check passed except electrical (19 slew pins at SS).

| Target | Limit | Run G1 (fd14cb2) | Run E13 (e8b0531) |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | 1.0 |
| Match latency, cycles | at most 16 | 16 (RTL and final netlist) | 16 (RTL and final netlist) |
| Bank latency, request register to lane data | at most 4, equal in all banks | 3 in each of the eight banks | 3 in each of the eight banks |
| Cells, planned about 50,000 | at most 100,000 | 60,989 synthesised, 68,015 placed | 60,989 synthesised, 69,613 placed |
| Setup slack, SS, 1.0 GHz | 0 ps | +5.1 ps | +2.2 ps |
| Hold slack, FF | 0 ps | +5.2 ps | +5.1 ps |
| Port-register skew from the mean clock arrival | at most 50 ps | 43.7 ps SS, 35.0 TT, 31.6 FF | within 50 ps at SS, TT and FF |
| Clock slew, TT | at most 60 ps | 85.8 ps (11 pins of one leaf) | 44.0 ps |
| Slew | at most 0.32 ns | 24 pins over at SS, 20 at TT, 26 at FF (worst 0.344 ns), all on one net | 19 at SS (worst 0.359 ns), 1 at TT, 0 at FF |
| Detailed-route violations | 0 | 1 (M3 spacing to a macro's obstruction) | 0 |
| DRC and LVS | clean | clean | clean (DRC on the 92 of 459 windows that the deck draws) |
| Static IR drop per rail | at most 3% | 2.18% | 2.30% |
| Starting utilization | 52% | 52.00% | 52.00% |
| Outline | 1.6:1, at most 43,874 um2 | die 263.79 x 166.32 um | die 263.79 x 166.32 um |
| SLVT share of cells | at most 32% | 6.30% | 6.24% |
| Power | | 129.2 mW | 129.5 mW |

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
from their reports; setup, hold and port-register skew met at sign-off in a
clean-checkout build (run G1); DRC and LVS clean; the project's own checks,
which all passed on runs E13, F3 and G1; `make handoff`, whose views were
built and read back from the final databases of runs E13, F3 and G1.

Open (signoff/pending):
- Slew: in run G1, 24 pins at SS, 20 at TT and 26 at FF, all loads of one
  net that the ECO stage read under its target and that was over the limit
  after the stage's second route. Four attempts missed the limit: repair in the
  ECO round (run F2), threshold-voltage swaps of the drivers (run E13),
  stronger drivers timed on the routed extraction (run F3), and buffers on
  the nets over the target (run G1, which took the pins over after the
  stage's route from 122 to 25). Nothing checks slew after the second route.
- Clock slew at TT: one leaf of run G1's tree drives 12 registers spread
  over 87 um (85.8 ps against 60 ps).
- Routing: one M3 spacing marker against a macro's obstruction, left by the
  ECO stage's second route in run G1.
- Release 1.0 is not cut: the release bars admit no pending row, and the
  clock-slew and routing misses have not had the three attempts under which
  a miss may stand. `signoff run --release` on run G1's build is recorded in
  runs/g1_clean_build.rst.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (design, bench, coverage, mutants) beside the flow through global placement, then the placed and floorplan checks and the early sign-off run side by side (13 min 14 s on this machine for commit fd14cb2, with global placement at one thread, beside another build) |
| `make signoff` | Builds every stage that is out of date up to the GDS, runs `signoff run` in both modes (`func`, `shift`) with `--record`, then the project's own checks on the final database (2 h 43 min 30 s from a clean checkout in run G1, global placement at one thread) |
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
