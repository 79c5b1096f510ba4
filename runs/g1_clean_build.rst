.. ===========================================================================
.. g1_clean_build.rst : clean-checkout build of commit fd14cb2
.. ===========================================================================

==================================================
Run G1: clean-checkout build of commit fd14cb2
==================================================

Run G1 cloned commit fd14cb2 into a fresh folder with an empty build folder
and ran ``make signoff`` once, with no step run by hand. It is the first full
build with global placement at one thread, and the first with three changes
to the ECO stage:

* a buffering step after the drive-strength step: each net whose loads stay
  over 300 ps at SS or FF gets a BUFx6f or BUFx12f between its driver and
  those loads (flow/eco.tcl, step 3b);
* the threshold-voltage round's setup target raised from 2 to 5 ps and its
  port-register target lowered from 44 to 40 ps, from run F3's spread
  against sign-off (flow/eco_vt.tcl);
* the round's slew step reads SS, TT and FF (it read SS only).

The build took 2 h 43 min 30 s (``/usr/bin/time``), with the project's own
checks.

1. Flow
=======

=====================  =============  ==============================================
Stage                  Elapsed        Result
=====================  =============  ==============================================
Synthesis              1 min 20 s     60,989 cells
Floorplan to PDN       about 2 min
Global placement       9 min 22 s     both steps at one thread (0:40 and 8:42)
Detailed placement     3 min 10 s
Clock tree             3 min 41 s
Global route, repair   16 min 25 s    overflow cleared at the 12th extra pass
Detailed route         50 min 42 s    0 violations after 8 passes, 37.4 GB peak
ECO repair and route   24 min         328 changed nets, 19 markers left
ECO second route       19 min         1 marker left, extraction
Threshold-voltage      about 10 min   161 swaps kept, 490 undone
Final, GDS             about 4 min
Sign-off               15 min 30 s    both modes
Own checks             about 5 min
=====================  =============  ==============================================

The repair at global route reached +0.1 ps of setup on the global-route
estimate and left hold at 12.9 ps against its 15 ps margin. The detailed
route went 30,596, 6,315, 5,215, 262, 27, 6, 6 and 0 over its passes.

The ECO stage and the round, from their logs:

.. code-block:: text

   eco before: setup slow WNS -74.7 ps TNS -2251.8 ps, hold fast WNS 8.3 ps TNS 0.0 ps
   eco before: failing endpoints setup 101, hold 0; 244 pins over their slew limit
   eco.tcl: 80 drivers of loads over 300.0 ps at SS or FF, 64 given a stronger cell, 16 left
   eco after drive strength: failing endpoints setup 98, hold 0; 112 pins over their slew limit
   eco.tcl: 59 nets with loads over 300.0 ps at SS or FF, 58 buffered, 1 left
   eco after: setup slow WNS -70.5 ps TNS -2820.2 ps, hold fast WNS 5.2 ps TNS 0.0 ps
   eco after: failing endpoints setup 105, hold 0; 25 pins over their slew limit
   eco_vt before: port registers 2534, worst offset from the mean (ps): slow +58.1, fast +36.9, typ +44.7; 73 beyond 50 ps
   eco_vt before: worst clock-pin slew at typical 87.8 ps (u_row_table.buffer_pos[1][113]$_DFF_P_/CLK), 11 pins over 60 ps
   eco_vt after: setup slow WNS 5.1 ps TNS 0.0 ps, hold fast WNS 5.2 ps TNS 0.0 ps
   eco_vt after: failing endpoints setup 0, hold 0; 26 pins over their slew limit
   eco_vt after: port registers 2534, worst offset from the mean (ps): slow +39.0, fast +31.6, typ +34.9; 0 beyond 50 ps
   eco_vt after: worst clock-pin slew at typical 85.8 ps (u_row_table.buffer_pos[1][113]$_DFF_P_/CLK), 11 pins over 60 ps

The one net that the buffering step left (``_045064_``) had no load over
the target any more when its turn came, after the nets before it had been
buffered; the log line reads "1 drivers, left".

2. Sign-off
===========

``SIGNOFF FAIL``: 23 checks passed; routing failed; clocks and electrical
were open on their pending rows; slack failed only because its pending row
had nothing left under it (setup and hold met). Record was not judged, since
``--record`` wrote the figures to runs/signoff.csv, which now holds run G1's.

* **slack**: met. Setup +5.1 ps at SS (+134.6 ps at TT, +179.9 ps at FF),
  hold +5.2 ps at FF. The round's own session read +5.1 ps and +5.2 ps.
* **clocks**: port-register skew met: 43.7 ps at SS, 35.0 ps at TT and
  31.6 ps at FF against 50 ps (the round read 39.0, 34.9 and 31.6 ps). Clock
  slew at TT missed: 85.8 ps at ``u_row_table.buffer_pos[1][113]`` against
  60 ps, 11 of 7,959 clock pins over. All 11 are sinks of one leaf,
  ``clkbuf_leaf_31_u_row_table.buffer_clk`` (a BUFx12, SL after the round),
  whose 12 sinks the tree step spread over 87 um (x from 43.8 to 130.7 um);
  the far sinks sit 51 um from the buffer. That net's extracted capacitance
  was the same before and after the ECO stage (32.0 and 31.7 fF), so the
  leaf came so from the tree step; run F3's tree had no clock pin over
  60 ps.
* **electrical**: 24 pins over 0.32 ns at SS, 20 at TT and 26 at FF, worst
  0.329, 0.329 and 0.344 ns at ``_101998_/A``. Every one of them is a load of
  one net, ``net12687``: a BUFx6f (SL) from placement's buffering with 56
  loads. Neither the drive-strength step nor the buffering step listed it,
  so its loads were at or under 300 ps on the extraction that the ECO stage
  read; the round after the second route found them over the limit and its
  driver was already SL. Run F3 had 13, 48 and 93 pins, worst 0.379 ns.
* **routing**: one Metal Spacing marker on M3, between ``_046122_`` and the
  obstruction of ``u_window.g_bank[3].u_bank.u_macro`` at (118.377,
  86.191) um. It is the one marker that the ECO stage's second route left;
  that net is not one that the ECO stage changed by name, so it was routed
  again as a neighbour. DRC passed (0 markers on the judged windows).
* Passed, among others: drc, lvs, ir (2.18%, VSS; VDD 1.89%), power
  (129.2 mW), grid, macros, placement, equiv, gatesim, sdc, constrained,
  exceptions, parasitics.

3. Views and release bars
=========================

``make handoff`` in the build's checkout wrote and read back every view from
run G1's final database (abstract, Liberty at SS and FF, GDS, netlists,
SPEF, SDC) in 2 min 46 s.

``signoff run --release`` on the same build (11 min 22 s) ended with
``SIGNOFF FAIL``: 24 checks passed, record among them (the checkout's
runs/signoff.csv held run G1's figures); routing, clocks and electrical
failed with the figures of section 2, since the release bars admit no
pending row, and slack failed because the checkout's pending list still
held a slack row with nothing under it (the row is removed after this run).
No release was cut.

4. Own checks
=============

==================  ====================================================
Check               Result
==================  ====================================================
four-state          2,786 checks over 400 edges, 0 failures
SLVT share          6.30% (4,286 of 67,993 cells), limit 32%
utilization         52.00%, eight scan chains of 994 and 995 flops
scan shift          7,959 flops in 8 chains, 0 mismatches
netlist latency     match 16 cycles over 244 matches (limit 16), bank 3
                    cycles in each of the eight banks, spread 0
==================  ====================================================

5. What it decided
==================

* The new targets held on this database: setup read +5.1 ps in the round
  and at sign-off, and the worst port register moved from 39.0 ps in the
  round to 43.7 ps at sign-off (4.7 ps of spread, against 7.5 ps on run
  F3), inside 50 ps.
* The buffering step took the pins over the limit after the ECO stage's
  route from 122 (run F3) to 25, and the worst sign-off slew from 0.379 to
  0.344 ns. What is left is a net that was under the target when the stage
  read it, so a check after the second route is needed.
* Global placement at one thread took 8 min 42 s for the main step, the same
  as at 8 threads on run F3; the build from a clean checkout took 2 h 43 min.

6. Tree trials for the wide leaf
=================================

The tree step was run again on run G1's placement (3_5_place_dp) in two
scratch folders, with only the sink clustering changed, and the spread of
every leaf's sinks (half perimeter of their bounding box) was measured on
the tree database:

==========================================  ==========================================
Clustering                                  Widest leaf of the row-table buffer clock
==========================================  ==========================================
size 12, diameter 30 um (the flow, G1)      98.2 um, 12 sinks (clkbuf_leaf_31)
size 12, diameter 20 um                     73.0 um, 12 sinks (clkbuf_leaf_31)
size 8, diameter 30 um                      73.0 um, 8 sinks (clkbuf_leaf_47)
==========================================  ==========================================

Neither setting holds that leaf to its diameter, so the clustering settings
were left as they are; the wide leaf needs a split after the tree step.

A split was tried in a scratch session on run G1's tree database
(4_cts.odb), timed at SS on the placement estimate: a second BUFx12 driven
from the leaf buffer's own input net, at the centroid of the three sinks
beyond the widest gap (28.9 um), took those three sinks. The leaf's worst
sink slew went from 50.0 to 44.2 ps and the new leaf's was 14.6 ps, with the
moved sinks' arrival (430.0 ps) inside the leaf's range (419.6 to 430.8 ps).
The routed figure was 85.8 ps at TT on the east sinks, which the estimate
puts at 50 ps, so a split must leave each part's spread small rather than
aim at the estimate. The split is not in the flow.

7. Probes of the two other misses
=================================

Two changes were tried in scratch sessions on run G1's databases and were
not adopted, since neither removed its miss.

* **Router marker.** The second route (eco_mend.tcl) was repeated on G1's
  5_4_eco database with up to three rounds, each round routing again the
  nets at the markers left by the one before, with the neighbourhood
  widened by the round's number. Round 1 reproduced G1's result (19 markers
  to 1); rounds 2 and 3 routed ``_046122_`` again and the same Metal Spacing
  marker came back each time. The net runs from its driver (``_095654_``,
  AO21x1, west of the bank-3 macro at y 84.8 um) to two loads 2.6 um above
  the macro's top edge (y 86.184 um), and its M3 wire passes within the
  spacing of the macro's obstruction at that edge. The neighbourhood is
  taken from the cell rows around a marker, and a marker on a macro's edge
  has no row beside it, so each round moved that one net alone. The stage
  was stopped in round 3 (the probe took 39 min).
* **Slew after the round.** The threshold-voltage round was repeated on
  G1's mended database with a guard that undoes a swap raising the slew
  at the loads of the cell's input nets over 310 ps. The round had made 7
  of the 55 loads of ``net12687`` SL, and the guard did not stop them: each
  swap adds less than 0.5 ps, and the net was already over the limit before
  the round (25 pins over at its start, 26 at its end, against 25 and 26
  without the guard). The round ended at +5.4 ps of setup. The net needs a
  buffer after the second route, which no stage adds.

Picture: runs/g1_routed.png (M1 to M7 and the M8/M9 grid of G1's GDS).
