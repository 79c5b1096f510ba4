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
| 1.1 | not cut | M4, M5, M6 (not signed off) | Urgent line writer; setup rounds at global route; frozen outline in the flow settings; ECO hold estimate on M6; cut of gated clock leaves (open, see Status) |

## Targets and results

Release 1.0 is signed off. Run H1, a clean checkout of commit 8f9e729 built
by one `make signoff` with no step run by hand (2 h 42 min), gave SIGNOFF
PASS in both modes (`func`, `shift`) once the pending list was cleared in
commit 3bba541, which changes no stage input (runs/h1_clean_build.rst).
`signoff run --release` on the same build also passed. To rebuild release
1.0, check out commit 3bba541.

The RTL has changed since (commit fa0c375, the urgent line writer), and so
has the flow. The last finished build, run M6, is a clean checkout of
commit dfa7010 built by one `make signoff` with no step run by hand (3 h 31
min, runs/m6_clean_build.rst). It ended with SIGNOFF FAIL: setup, hold,
clock slew, port-register skew, routing, DRC, LVS, IR drop and the die
passed, and the one failing check was `slack`, through the pending row for
setup that this build met; slew (3 pins of one net over 0.32 ns) and the
match latency are open on listed rows. So the block with the mended line
writer is not signed off. The flow on main (commit a23315b) changes three
steps on run M6's findings and has not been built to sign-off. The
`signoff` command is the sign-off tool, and its verdict is the only
sign-off. runs/signoff.csv holds run M6's figures, and runs/index.rst lists
every run with a record for each.

| Target | Limit | Run H1 (8f9e729, release 1.0) | Run M6 (dfa7010, not signed off) |
|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | 1.0 |
| Match latency, completing beat to record, cycles | at most 16 | not met (current RTL, bench case `latency`): 135, of which 17 in a frame's first three beats sent back to back; no bound while the source pauses. 16 from the beat of byte x+16 | not met: 135 (bench case `latency`, and `make netlist-latency` on the final netlist); 16 from the beat of byte x+16 |
| Bank latency, request register to lane data | at most 4, equal in all banks | 3 in each of the eight banks | 3 in each of the eight banks (`make netlist-latency`, final netlist) |
| Cells, planned about 50,000 | at most 75,000 synthesised (1.5 times the plan) | 60,989 synthesised, 67,780 placed | 60,946 synthesised, 68,411 in the final database |
| Setup slack, SS, 1.0 GHz | 0 ps | +3.8 ps | +9.6 ps |
| Hold slack, FF | 0 ps | +6.2 ps | +3.2 ps |
| Port-register skew from the mean clock arrival | at most 50 ps | 40.2 ps SS, 34.0 TT, 35.0 FF | 39.6 ps SS, 32.5 TT, 28.5 FF |
| Clock slew, TT | at most 60 ps | 57.8 ps | 52.7 ps |
| Slew | at most 0.32 ns | 0.299 ns SS, 0.284 TT, 0.287 FF | not met: 0.397 ns SS, 0.360 TT, 0.343 FF (3 pins of net12814 at each corner) |
| Detailed-route violations | 0 | 0 | 0 |
| DRC and LVS | clean | clean (DRC on the 92 of 459 windows that the deck draws) | clean |
| Static IR drop per rail | at most 3% | 1.98% VDD, 2.18% VSS | 2.00% VDD, 2.40% VSS |
| Starting utilization | 52% | 52.00% | 52.02% |
| Outline | 1.6:1, at most 43,874 um2 | die 263.79 x 166.32 um | die 263.79 x 166.32 um (43,873.6 um2) |
| SLVT share of cells | at most 32% | 5.63% | 8.52% |
| Power | | 129.0 mW | 129.3 mW |

The latency figures come from zero-delay simulation of each run's final
netlist (`make netlist-latency`) and from sign-off's bench. Sign-off times
the routed database with its own extraction at SS (0.63 V, 100 C, 5% OCV,
30 ps setup uncertainty), TT and FF (hold, 8 ps uncertainty), with
typical-only SRAM views derated by 10%, so the figures on paths through the
macros are estimates. Runs M4 and M5, between release 1.0 and run M6, have
their figures in their records.

## Status

Closed: the specification, interface, reference model and self-checking
bench (100% of lines, 99.6% of branches, 30 of 30 mutants caught, 29 by the
top-level bench alone, in CI on commit b56baab); the RTL, frozen at commit
c0e0ea1 and changed since only by the urgent line writer below; constraints
for `func` and `shift`; the flow from synthesis to GDS; sign-off of run H1
and the release run on its build; `make handoff` on run H1's final database.

The line writer could be starved by a repeat lane whose offset follows the
position, and the block then hung with `in_tready` low (review W1). From
commit fa0c375 a writer four lines behind takes its bank from the repeat
lane, which is dropped and counted in DROPPED (specification 4.2 and 4.4).
The bench's `writer` case fails on the earlier arbitration at its watchdog
after 68 beats and passes on the current RTL.

The flow on main differs from release 1.0's in the steps that the runs
after it found wanting (commit messages and run records M1 to M6 give the
causes): global route ends in up to three setup rounds on the final
incremental routes, keeps back 10% of M6, allows 60 extra passes, repairs
slew to 20% below the limit and again after its setup rounds, and puts an
M2 keep-out along every macro's top and bottom edge; the die and core are
the frozen outline in the flow settings; every clock leaf of registers,
gated clocks' leaves too, is cut from 35 um; and the ECO stage repairs hold
with 10 ps more margin at the macros' inputs, estimates the nets that its
hold repair changes on M6, repairs slew and hold again on the second
route's extraction (slew over 300 ps, hold under 1 ps at FF), once more if
that round's own extraction still misses, with each such round's route
ending after pass 8, ends every mend's route after pass 32, repeats its
marker mends up to four times with a wider neighbourhood and, from the
second, an M3 keep-out at a macro's top or bottom edge, and ends in a
threshold-voltage round that also takes cells of paths under 1 ps of hold
to R and takes the M2 keep-outs out.

Run M6 (runs/m6_clean_build.rst), of commit dfa7010, is the first build of
the cut of gated clock leaves together with the ECO stage's 300 ps
drive-strength step and the 32-pass mends. Its ECO stage routed clean after
one mend, and sign-off passed setup (+9.6 ps), hold (+3.2 ps), clock slew
(52.7 ps at TT), port-register skew (39.6 ps), routing, DRC, LVS, IR drop
and the frozen die. Three loads of one net, `net12814`, stood over the slew
limit (0.397 ns at SS): the ECO stage's slew and hold round had buffered
that net on an estimate of 146.3 ps, and its new route came out at about
twice the Steiner length. Sign-off's verdict was SIGNOFF FAIL through the
pending row for setup, which this build met and which is now removed. Of
the project's own checks on its final database, four-state, SLVT share
(8.52%), floorplan (52.02%) and scan shift passed, and the netlist latency
check failed only on the listed match latency (135 cycles; bank latency 3
in every bank).

The match latency misses its limit. The hand-off sheet counts it from the
input beat that completes the match, the one with the first byte that
differs, and the block issues a position only once byte x+16 is present
(specification 3.3). A match at frame position 7 that ends within beat 1 gets
its record 17 cycles after beat 1 with beats 0, 1 and 2 back to back, and
while the source pauses after the completing beat the record waits for the
beat of byte x+16. The bench's `latency` case, whose source waits for 48 idle
cycles before each beat after a frame's third, measures 135 cycles over 244
matches (87 at 24 idle cycles, 231 at 96 and 839 at 400, by its
`+idle_cycles` option). The bench, `make netlist-latency` and the sign-off
figure `bench_match_latency_cycles` count from the completing beat. The
figure from the beat of byte x+16 stays 16 cycles, as the separate figure
`bench_match_latency_x16_cycles`.

Open (signoff/pending holds the match latency's rows with their figures):
- The match latency from the completing beat: 135 cycles in the bench's
  `latency` case against 16, with no bound while the source pauses. Meeting
  it needs an issue stage that does not wait for byte x+16.
- Release 1.1 is not cut, and the block has not signed off since release
  1.0 (run H1). The block is not signed off.
- Slew over 0.32 ns: 3 pins of one net in run M6 (0.397 ns at SS). Nets
  that the ECO stage routes again among the kept wires come out lower and
  longer than the estimates on which it changed them (review W8), and 130
  pins reached that stage over the limit in run M6. Commit a23315b repairs
  slew with a 20% margin at global route and repeats the stage's slew and
  hold round; neither has run in a build to sign-off. The build of main is
  meant to meet slew, so signoff/pending no longer lists it (from the
  commit after fe94b8a; fe94b8a lists it with run M6's figure), and a build
  that misses it fails sign-off on it.
- The M3 router marker at a macro's top edge (review W9) comes from a via
  on the first M2 track above the macro; commit a23315b keeps that track
  free with an M2 keep-out, not yet built to sign-off.
- The hash's paths from `u_ingress.f0_pos` into `u_hash.f1_row` set the worst
  slack of every repair at global route (runs K1, K2, M1), and the register
  clock arrivals spread from 367 to 534 ps at SS (run K2).
- Global route needed 21 extra passes in run M1 (runs J1 and K1: 11 and 14)
  and did not clear in 30 in run M2; with M6 at 10% it cleared at the 12th
  in run M3, the 10th in runs M4 and M5 and the 11th in run M6. Detailed
  route peaks at 37 GB.
- Global placement does not repeat from the same inputs (run M2), so no
  build repeats an earlier run from placement on.
- The integration notes and the specification's clock and physical sections
  still quote run E13's database. `make figures` ran on run M6's final
  database, which is not a release database, so they were not rewritten.
  Its allowances there: hold at FF less 6 ps for flat timing -2.8 ps, clock
  slew at TT +7.3 ps, IR drop 1.00 and 0.60 points left on VDD and VSS.

## Reproducibility

Runs J1, K1, K2 and M1 to M6 ran on an AMD EPYC host (15 cores, 47 GiB; `lscpu` names no
clock) with Yosys 0.69+post (git sha1 v0.69), OpenROAD 26Q2, `signoff` 1.6d
and the ORFS installation in `$FLOW_HOME`, which records no commit. Thread
counts are pinned by stage, since the placer's and the router's results
depend on them: synthesis, floorplan, resize, detailed placement, clock tree,
global route and final report at `NUM_CORES` (8); sign-off at
`SIGNOFF_CORES` (14, from commit 838c411; 8 before); global placement
at `PLACE_CORES` (1); detailed route and both ECO route sessions at
`ROUTE_CORES` (14); the threshold-voltage round at `VT_CORES` (4); the
correlation and figures reports at 4. Run H1's host and tool versions were
not recorded. Its synthesis gave 20 cells fewer than runs J1 and K1 from the
same RTL. Pinned threads do not make global placement repeat: six runs of
that step from the same inputs, at one thread, wrote six different databases
(run M2), so a build from a clean checkout draws a new placement and does not
repeat the figures of an earlier run from there on.

## Use

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (design, bench, coverage, mutants) beside the flow through global placement, then the placed and floorplan checks and the early sign-off run side by side (12 min 43 s on this machine for commit 8f9e729, with global placement at one thread, beside another build) |
| `make signoff` | Builds every stage that is out of date up to the GDS, runs `signoff run` in both modes (`func`, `shift`) with `--record`, then the project's own checks on the final database (2 h 42 min 19 s from a clean checkout in run H1, 3 h 31 min in run M6, global placement at one thread) |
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
