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
|---|---|---|---|---|
| 1.0 | 3bba541 (stages built from 8f9e729) | H1 | First sign-off: SIGNOFF PASS in `func` and `shift`, release run passed, hand-off views read back |
| 1.1 | not cut | M4, M5 (not signed off) | Urgent line writer; setup rounds at global route; frozen outline in the flow settings; ECO hold estimate on M6; cut of gated clock leaves (open, see Status) |

## Targets and results

Release 1.0 is signed off. Run H1, a clean checkout of commit 8f9e729 built
by one `make signoff` with no step run by hand (2 h 42 min), gave SIGNOFF
PASS in both modes (`func`, `shift`) once the pending list was cleared in
commit 3bba541, which changes no stage input (runs/h1_clean_build.rst).
`signoff run --release` on the same build also passed. The flow on main has
changed since (from commit 5222185), and so has the RTL (commit fa0c375),
and neither has signed off. The last build by one `make signoff` from a
clean checkout with no step run by hand, run M4 (commit 838c411), ended
with SIGNOFF FAIL on slew (8 to 12 pins over 0.32 ns) and clock slew at TT
(one pin at 73.96 ps), besides the listed match latency. The latest build,
run M5, is not such a build: a clean checkout of d9c0f7c up to the ECO
stage's first route, its mend stage run from fde8495 in the same folder,
and the second route's database taken on by hand past the slew round. It
ended with SIGNOFF FAIL on setup (-7.8 ps at SS) and slew (67 to 111 pins
over 0.32 ns), besides the listed match latency; clock slew, port-register
skew, hold, routing, DRC, LVS, IR drop and the die area passed
(runs/m5_clean_build.rst, Status). To rebuild release 1.0, check out commit
3bba541. The `signoff` command is the sign-off tool, and its verdict is the
only sign-off. runs/signoff.csv holds run M5's figures (run H1's and run
M4's are in their records), and runs/index.rst lists every run with a
record for each.

| Target | Limit | Run H1 (8f9e729) | Run M4 (838c411, not signed off) | Run M5 (d9c0f7c, fde8495; not signed off) |
|---|---|---|---|---|
| Throughput, positions per cycle | at least 1.0 | 1.0 | 1.0 | 1.0 |
| Match latency, completing beat to record, cycles | at most 16 | not met (current RTL, bench case `latency`): 135, of which 17 in a frame's first three beats sent back to back; no bound while the source pauses. 16 from the beat of byte x+16 | not met: 135 (bench case `latency`) | not met: 135 |
| Bank latency, request register to lane data | at most 4, equal in all banks | 3 in each of the eight banks | 3 in each of the eight banks (`make netlist-latency`, final netlist) | 3 in each bank |
| Cells, planned about 50,000 | at most 75,000 synthesised (1.5 times the plan) | 60,989 synthesised, 67,780 placed | 60,946 synthesised, 69,358 placed | 60,946 synthesised, 68,414 placed |
| Setup slack, SS, 1.0 GHz | 0 ps | +3.8 ps | +5.0 ps | not met: -7.8 ps (2 endpoints) |
| Hold slack, FF | 0 ps | +6.2 ps | +5.6 ps | +3.9 ps |
| Port-register skew from the mean clock arrival | at most 50 ps | 40.2 ps SS, 34.0 TT, 35.0 FF | 42.1 ps SS, 34.7 TT, 32.0 FF | 43.7 ps SS, 33.6 TT, 31.7 FF |
| Clock slew, TT | at most 60 ps | 57.8 ps | not met: 73.96 ps (1 of 7,961 pins) | 51.6 ps |
| Slew | at most 0.32 ns | 0.299 ns SS, 0.284 TT, 0.287 FF | not met: 0.358 ns SS (8 pins over), 0.336 TT (10), 0.330 FF (12) | not met: 0.478 ns SS (75 pins over), 0.457 TT (67), 0.467 FF (111) |
| Detailed-route violations | 0 | 0 | 0 | 0 at sign-off (the flow's router left 2, review W9) |
| DRC and LVS | clean | clean (DRC on the 92 of 459 windows that the deck draws) | clean (DRC on 92 of 459 windows) | clean (DRC on 92 of 459 windows) |
| Static IR drop per rail | at most 3% | 1.98% VDD, 2.18% VSS | 2.02% VDD, 2.33% VSS | 2.04% VDD, 2.43% VSS |
| Starting utilization | 52% | 52.00% | 52.02% | 52.02% |
| Outline | 1.6:1, at most 43,874 um2 | die 263.79 x 166.32 um | die 263.79 x 166.32 um (43,873.6 um2) | die 263.79 x 166.32 um |
| SLVT share of cells | at most 32% | 5.63% | 7.73% | 7.25% |
| Power | | 129.0 mW | 129.5 mW | 129.3 mW |

The latency figures come from zero-delay simulation of each run's final
netlist (`make netlist-latency`) and from sign-off's bench. Sign-off times
the routed database with its own extraction at SS (0.63 V, 100 C, 5% OCV,
30 ps setup uncertainty), TT and FF (hold, 8 ps uncertainty), with
typical-only SRAM views derated by 10%, so the figures on paths through the
macros are estimates.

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
after it found wanting (commit messages and run records M1 to M5 give the
causes): global route ends in up to three setup rounds on the final
incremental routes, keeps back 10% of M6 and allows 60 extra passes; the
die and core are the frozen outline in the flow settings; every clock
leaf of registers, gated clocks' leaves too, is cut from 35 um; and the ECO
stage repairs hold with 10 ps more margin at the macros' inputs, estimates
the nets that its hold repair changes on M6, repairs slew and hold again on
the second route's extraction (slew over 300 ps, hold under 1 ps at FF)
with that round's route ending after pass 8, ends every mend's route after
pass 32, repeats its marker mends up to four times with a wider
neighbourhood and, from the second, an M3 keep-out at a macro's top or
bottom edge, and ends in a threshold-voltage round that also takes cells
of paths under 1 ps of hold to R.

Run M4 (runs/m4_clean_build.rst), the last build by one `make signoff`
from a clean checkout with no step run by hand (commit 838c411), passed
setup (+5.0 ps), hold (+5.6 ps), port-register skew, routing, DRC, LVS, IR
drop and the frozen die, and failed slew (8 to 12 pins, its slew round's
route having failed) and clock slew at TT (73.96 ps on a gated leaf of
queue entry 8 that the leaf cut did not take).

Run M5 (runs/m5_clean_build.rst) built a clean checkout of d9c0f7c up to
the ECO stage's first route; its first mend, then bounded at 64 passes,
rose from 2 markers at pass 32 to 332 at pass 64, so the mend stage ran
again from commit fde8495 (mends end after pass 32) in the same folder, and
its slew and hold round was stopped in its mends for want of time, with the
second route's database taken on by hand. Sign-off on that database passed
clock slew (51.6 ps at TT), port-register skew (43.7 ps), hold (+3.9 ps),
routing, DRC, LVS, IR drop and the frozen die, and failed setup (-7.8 ps at
SS, 2 endpoints) and slew (75, 67 and 111 pins over 0.32 ns at SS, TT and
FF). Its ECO round had resized drivers from 280 ps for 240 ps, and their
rerouted nets read up to twice the trial (setup -81.8 ps and 135 pins over
300 ps after the second route); commit 1d2838f takes that step back to run
M4's 300 ps. Two M3 router markers at bank 2's top edge stood through four
mends and the M3 keep-out there (review W9), though sign-off's routing and
DRC checks found no fault. Of the project's own checks on run M5's final
database, four-state, SLVT share (7.25%), floorplan (52.02%) and scan shift
passed, and the netlist latency check failed only on the listed match
latency (135 cycles; bank latency 3 in every bank).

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

Open (signoff/pending holds each with its figure):
- The match latency from the completing beat: 135 cycles in the bench's
  `latency` case against 16, with no bound while the source pauses. Meeting
  it needs an issue stage that does not wait for byte x+16.
- Release 1.1 is not cut, and the flow on main has not signed off since
  release 1.0 (run H1). The flow on main (that of commit 1d2838f) has not been
  built: run M5 ran its tree step and mends but an ECO round at 280/240 ps,
  and run M4 its ECO round but not the cut of gated leaves. The block is not
  signed off.
- Setup: -7.8 ps at SS in run M5 (run M4: +5.0 ps).
- Slew over 0.32 ns: 75, 67 and 111 pins at SS, TT and FF in run M5 (worst
  place10671/A, 0.478 ns), 8 to 12 in run M4 (0.358 ns). The nets that the
  ECO stage reroutes read far slower than their trials, and in run M4 the
  slew round's route diverged in its later passes (review W8). Why the
  rerouted nets come out so slow was not traced.
- Two M3 router markers on a long net at bank 2's top edge stood through
  four mends and the keep-out in run M5 (review W9); sign-off's routing and
  DRC checks passed on that database.
- The hash's paths from `u_ingress.f0_pos` into `u_hash.f1_row` set the worst
  slack of every repair at global route (runs K1, K2, M1), and the register
  clock arrivals spread from 367 to 534 ps at SS (run K2).
- Global route needed 21 extra passes in run M1 (runs J1 and K1: 11 and 14)
  and did not clear in 30 in run M2; with M6 at 10% it cleared at the 12th
  in run M3 and the 10th in run M4. Detailed route peaks at 38 GB.
- Global placement does not repeat from the same inputs (run M2), so no
  build repeats an earlier run from placement on.
- The integration notes and the specification's clock and physical sections
  still quote run E13's database. `make figures` ran on run M1's final
  database, which is not a release database, so they were not rewritten.
  Its allowances there: hold at FF less 6 ps for flat timing -10.1 ps, clock
  slew at TT -18.8 ps, IR drop 0.75 and 0.56 points left on VDD and VSS.

## Reproducibility

Runs J1, K1, K2 and M1 to M5 ran on an AMD EPYC host (15 cores, 47 GiB; `lscpu` names no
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
