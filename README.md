# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

![Clock-tree database of run N1: flops coloured by unit, other cells grey, macros dark](runs/n1_clock_tree.png)

## Targets and results

The table gives each target of the hand-off sheet against the figure measured
so far, with the run that measured it. runs/index.rst lists every run, with one
record for each.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | bench `workload`, CI run (d7fb907) |
| Match latency, cycles | at most 16 | 16 on the RTL; 16 on the clock-tree netlist (`make netlist-latency`) | bench `latency`, CI run (d7fb907); N1 (ac832fb) |
| Bank latency spread, cycles | 0 | 0 on the RTL; 0 on the clock-tree netlist | bench `latency`; N1 (ac832fb) |
| Bank latency, request register to lane data | at most 4 | 3 in each of the eight banks, clock-tree netlist | `make netlist-latency`, N1 (ac832fb) |
| Cells, planned about 50,000 | at most 100,000 | 59,310 after placement, 67,329 after the clock tree (6,540 hold buffers) | N1 (c0e0ea1, ac832fb) |
| Setup slack, slow corner, 1.0 GHz | 0 ps | +0.4 ps after the clock tree (placement parasitics); -45.4 ps at global route after the flow's full repair, which was stopped | N1 (ac832fb, a0992ab) |
| Hold, fast corner | no violation | met after the clock tree (+11.4 ps); -103.1 ps at global route with no repair | N1, N1b (f84b8bf) |
| Starting utilization | 52% | 52.00% | N1 (c0e0ea1) |
| Outline | about 1.6:1 | die 263.79 x 166.32 um, core 259.47 x 162.00 um | N1 (c0e0ea1) |
| SLVT share of cells | at most 32% | 5.46% after the clock tree (`make check-slvt`) | N1 (ac832fb) |
| Static IR drop per rail | at most 3% | not run: feed points set, no final database | |
| Sign-off at the targets | SIGNOFF PASS | not run: no final database within the session | |

The bench figures come from sign-off's bench and the figures on netlists from
the project's own simulations, both at zero delay. The flow figures are the
flow's own stage reports at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps
setup uncertainty) and the fast corner (FF, hold, 8 ps uncertainty), with
typical-only SRAM views derated by 10%. Before detailed routing they rest on
estimated parasitics, so they are estimates. Runs N1 and N1b are recorded in
runs/n1_route.rst.

## Status

Closed:
- The specification and interface (doc/), the review table
  (doc/design_review.rst), the reference model and its generated cases.
- The full-size RTL at two lanes, frozen at commit c0e0ea1 (see below).
- The self-checking bench with ten runs. Coverage (100% of lines, 99.63% of
  branches) and mutants (29 of 30 caught) run in CI.
- Functional and shift constraints, and the flow with the project's hooks from
  floorplan to GDS: designed floorplan, power grid to M9, scan swap and eight
  chains stitched by location, a clock tree with the SRAM clock pins on the
  register tree, repair at both corners after the tree, global and detailed
  routing on M1 to M7.
- The project's own checks: four-state simulation, scan shift through every
  chain, netlist latency per bank and end to end, SLVT share and utilization.
  Each was seen to fail once on a bad input.
- IR feed points on the M9 straps, 50 um apart on each rail, in the sign-off
  configuration.

Open:
- Timing after global route. The clock tree meets setup and hold with
  placement parasitics (run N1), but global-route parasitics put 2,112
  endpoints behind. The flow's full repair reached -45.4 ps and was stopped,
  and the repair of the worst 5% was not run to the end. The worst paths are
  the F0 position into the F1 hash, the head-pointer update and the bank read
  data into the lane lines.
- Detailed routing, the GDS and the full sign-off run. Run N1b, routed with no
  repair at global route, left 27,178 violations after the router's first pass
  (mostly on M2) and was stopped in its second pass, so no routed database,
  GDS or sign-off run on a routed GDS exists yet, and no ECO stage on the
  routed database. `make signoff` is written but has not run to the end.
- The scan-shift and netlist-latency simulations, the SLVT share and the IR
  drop have not run on a final database.
- One mutant survives, an inverted clock on a queue entry's clock gate. It
  loads the same registered value at the falling edge, so no port can show
  it, and it is listed in signoff/pending.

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
