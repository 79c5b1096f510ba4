# Sandperch-MF

Sandperch-MF is the Zstandard row-hash match finder of the storage
accelerator. It takes raw bytes on a 64-bit AXI4-Stream, looks up every position
in a 256-row hash table, verifies candidates against the last 32 KiB held in
eight SRAM banks, and sends Zstandard sequences and literals on two 64-bit
AXI4-Stream ports, at one position per cycle. It is hardened flat in ASAP7 at
1.0 GHz with 12 row-table and 8 window macros.

<img src="runs/h1_routed.png" width="320" alt="Routed layout of run H1, M1 to M7 and the M8/M9 grid">

## Releases

A tag does not travel with the repository, so each release is named here by
its commit.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 3bba541 (stages built from 8f9e729) | H1 | First sign-off: SIGNOFF PASS in `func` and `shift`, release run passed, hand-off views read back |
| 1.1 | not cut | | Base flow to close before detailed routing (open, see Status) |

## Targets and results

Release 1.0 is signed off. Run H1, a clean checkout of commit 8f9e729 built
by one `make signoff` with no step run by hand (2 h 42 min), gave SIGNOFF
PASS in both modes (`func`, `shift`) once the pending list was cleared in
commit 3bba541, which changes no stage input (runs/h1_clean_build.rst).
`signoff run --release` on the same build also passed. The flow on main has
changed since (from commit 5222185) and has not signed off: its first clean
build, run K1, stood at -86.4 ps of setup after the ECO stage's routes
(Status). To rebuild release 1.0, check out commit 3bba541. The `signoff` command
is the sign-off tool, and its verdict is the only sign-off. runs/signoff.csv
holds run H1's figures, and runs/index.rst lists every run with a record for
each.

| Target | Limit | Run H1 (8f9e729) |
|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 |
| Match latency, cycles | at most 16 | 16 (RTL and final netlist) |
| Bank latency, request register to lane data | at most 4, equal in all banks | 3 in each of the eight banks |
| Cells, planned about 50,000 | at most 100,000 | 60,989 synthesised, 67,780 placed |
| Setup slack, SS, 1.0 GHz | 0 ps | +3.8 ps |
| Hold slack, FF | 0 ps | +6.2 ps |
| Port-register skew from the mean clock arrival | at most 50 ps | 40.2 ps SS, 34.0 TT, 35.0 FF |
| Clock slew, TT | at most 60 ps | 57.8 ps |
| Slew | at most 0.32 ns | 0.299 ns SS, 0.284 TT, 0.287 FF |
| Detailed-route violations | 0 | 0 |
| DRC and LVS | clean | clean (DRC on the 92 of 459 windows that the deck draws) |
| Static IR drop per rail | at most 3% | 1.98% VDD, 2.18% VSS |
| Starting utilization | 52% | 52.00% |
| Outline | 1.6:1, at most 43,874 um2 | die 263.79 x 166.32 um |
| SLVT share of cells | at most 32% | 5.63% |
| Power | | 129.0 mW |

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
synthesis to GDS; sign-off of run H1 and the release run on its build; the
project's own checks on run H1; `make handoff` on run H1's final database.

Release 1.0's closure rests on the ECO stage after detailed routing, and a
clean build of the same flow on another host does not close. Run J1, a clean
build of commit 29d8b98 on this host, synthesised 61,009 cells (run H1:
60,989), read setup -15.5 ps at the end of global route and -88.7 ps on its
routed extraction, and stopped in the ECO stage at DRT-1231
(runs/j1_clean_build.rst). Its correlation study (`make correlation`,
runs/j1_correlation.txt) put the gap in the data path: the upper layers
extract 8 to 34% more capacitance per um than the platform's layer values,
and the router lays 2.4 times the global route's vias on wide nets, while
wire length agrees within 1.5% and the clock parts cancel. The flow now
estimates with the fitted capacitance (flow/wire_rc.tcl), repairs setup at
global route to a 20 ps margin, and retries the ECO route after DRT-1231 on
every pin named (commits 5222185 and 6360de7).

Run K1, a clean build of commit 6360de7 on the same host, shows what that
bought (runs/k1_clean_build.rst, runs/k1_correlation.txt). The routed
database before the ECO stage read -112.9 ps against -91.9 ps estimated at
the end of global route, 21.0 ps apart (run J1: 73.2 ps), and the routed
capacitance of the 200 worst paths' nets equals the estimate's (0.99; run
J1: 1.09). The wide nets' vias are still left (21.8 ps per endpoint on nets
of 16 sinks and more). The ECO stage then routed clean but left -86.4 ps
after its routes (run H1: -64.6 ps), and the build was stopped in that
stage's slew round, so run K1 has no sign-off.

Open:
- Release 1.1 is not cut. The base flow does not yet close before detailed
  routing. In run K1 the repair at global route reached -18.0 ps on its
  estimate, and the legalisation and incremental route that follow each
  repair moved the figure to -91.9 ps. Replayed step by step on run K1's
  tree database, the same sequence moved it by 4 to 57 ps from one
  incremental route to the next, so the global-route estimate is not yet
  stable enough to close against. Which nets carry that shift was not
  measured.
- The paths from `u_ingress.f0_pos` into `u_hash.f1_row` are the worst routed
  figures of run K1: the launch register is clocked 60 to 80 ps after the
  capture registers, and the position fans out through BUFx10 trees of 71
  and 77 loads.
- Global route still needs 11 to 14 extra passes to clear its overflow, and
  detailed route peaks at 37 to 38 GB (runs J1 and K1). The correlation ties neither to detours
  (routed length within 1.5% of the guides), so the floorplan was not
  changed for it.
- The integration notes and the specification's clock and physical sections
  quote run E13's database. `make figures` now measures them on a final
  database, but no 1.1 release database exists to measure. It has run only
  on a tree database with placement parasitics, and its sign-off step only
  on a report built by hand in the format of sign-off's report, not yet on a
  real one.
- Hold at FF (+6.2 ps in run H1) leaves about the 4 to 6 ps by which flat
  timing of a top with several instances can read worse than the block
  alone, and the clock-slew margin at TT is 2.2 ps.

## Reproducibility

Runs J1 and K1 ran on an AMD EPYC host (15 cores, 47 GiB; `lscpu` names no
clock) with Yosys 0.69+post (git sha1 v0.69), OpenROAD 26Q2, `signoff` 1.6d
and the ORFS installation in `$FLOW_HOME`, which records no commit. Thread
counts are pinned by stage, since the placer's and the router's results
depend on them: synthesis, floorplan, resize, detailed placement, clock tree,
global route, final report and sign-off at `NUM_CORES` (8); global placement
at `PLACE_CORES` (1); detailed route and both ECO route sessions at
`ROUTE_CORES` (14); the threshold-voltage round at `VT_CORES` (4); the
correlation and figures reports at 4. Run H1's host and tool versions were
not recorded. Its synthesis gave 20 cells fewer than runs J1 and K1 from the
same RTL.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (design, bench, coverage, mutants) beside the flow through global placement, then the placed and floorplan checks and the early sign-off run side by side (12 min 43 s on this machine for commit 8f9e729, with global placement at one thread, beside another build) |
| `make signoff` | Builds every stage that is out of date up to the GDS, runs `signoff run` in both modes (`func`, `shift`) with `--record`, then the project's own checks on the final database (2 h 42 min 19 s from a clean checkout in run H1, global placement at one thread) |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage, under build/flow |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | The stages after placement (flow/backend.mk); `make route` ends with the ECO stage: extraction, repair and routing of the changed nets, and the threshold-voltage round |
| `make handoff` | The hand-off views of the final database in build/handoff, each read back (flow/handoff.mk) |
| `make correlation` | The 200 worst setup paths of the routed database before the ECO stage, timed again on the global-route estimate, with the difference split into cell, wire and clock parts and by layer (scripts/correlation.mk; part of `make signoff`) |
| `make figures` | The clock, cell, floorplan, pin and grid figures of the final database at SS and FF on sign-off's parasitics, and sign-off's own figures with the integration allowances (scripts/figures.mk; part of `make signoff`) |
| `make report-endpoints` | The worst setup path to each of `REPORT_ENDPOINTS` at global route and on the routed extraction (scripts/report_endpoints.tcl) |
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
