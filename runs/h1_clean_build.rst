.. ===========================================================================
.. h1_clean_build.rst : clean-checkout build of commit 8f9e729
.. ===========================================================================

==================================================
Run H1: clean-checkout build of commit 8f9e729
==================================================

Run H1 cloned commit 8f9e729 into a fresh folder with an empty build folder
and ran ``make signoff`` once, with no step run by hand, in 2 h 42 min 19 s
(``/usr/bin/time``), the project's own checks included. It is the first
build with three changes aimed at run G1's three misses:

* after the tree step, each leaf that clocks only registers and whose sinks
  spread over 60 um (half perimeter) is cut at its widest gaps into parts of
  at most 30 um, each part away from the leaf buffer driven by a copy of
  that buffer from the same net (flow/cts.tcl);
* the ECO stage's second route runs up to ROUTE_PASSES (64) instead of 8
  passes (flow/eco_mend.tcl);
* after the second route's extraction, every net with a load over 300 ps at
  SS or FF is buffered, routed and mended again, and the result is written
  only if no router marker is left; each such buffer takes, of seven spots
  between the driver and the late loads that bring them under the target,
  the one with the least cell cover around it (flow/eco_mend.tcl,
  flow/eco_lib.tcl).

1. Trials before the build
==========================

Each change was tried on run G1's databases in scratch folders first.

* Tree step on G1's placement: the 98 um leaf of the row-table buffer clock
  became four parts, its estimated sink slew at SS fell from 50.0 ps to 13.6
  to 16.8 ps, the port registers stayed within -23.0 and +29.5 ps of the
  mean, and the repair at global route ended at -0.1 ps (G1: +0.1 ps).
* Second route of G1's 5_4_eco database with 40 passes: the M3 marker that
  had stood through passes 6 to 8 cleared at pass 11.
* Slew round on the same database: 3 nets (56 pins over 300 ps) buffered,
  0 pins over 300 ps after the round, setup TNS at SS from -2,820.2 to
  -1,637.5 ps. Its BUFx12f at the midpoint, among the input slot registers
  at the west pins, left one short beside it after 64 passes and a mend of
  64 more. Hence the choice of the least crowded spot (53% cell cover
  there instead of 77%) and the rule that a round with a marker is not
  written. The route of that second version was not tried before the build.

2. Flow
=======

=====================  =============  ==============================================
Stage                  Elapsed        Result
=====================  =============  ==============================================
Synthesis              1 min 6 s      60,989 cells
Floorplan to PDN       about 2 min
Global placement       8 min 53 s     both steps at one thread (0:37 and 8:16)
Detailed placement     3 min 9 s
Clock tree             4 min 8 s      2 wide leaves cut, 4 leaf buffers added
Global route, repair   13 min 12 s    overflow cleared at the 12th extra pass,
                                      setup +0.03 ps on the global-route estimate
Detailed route         47 min 4 s     0 violations after 6 passes, 36.8 GB peak
ECO repair and route   25 min         284 changed nets, 13 markers left
ECO second route       31 min         0 markers; slew round: 2 nets buffered,
                                      0 markers, extraction
Threshold-voltage      6 min          71 swaps kept, 158 undone
Final, GDS             4 min
Sign-off               about 15 min   both modes
Own checks             about 5 min
=====================  =============  ==============================================

The tree step cut ``clkbuf_leaf_31_u_row_table.buffer_clk`` (12 sinks over
71.3 um, into 2, 2 and 8 sinks) and ``clkbuf_leaf_28_u_row_table.buffer_clk``
(12 sinks over 65.2 um, into 2, 9 and 1). The detailed route went 30,696,
6,209, 5,246, 175, 1 and 0 over its passes. The ECO stage's second route
went 2,426, 103, 48, 8, 4, 4 and 0, and the slew round's route 104, 5, 1
and 0.

The ECO stage and the round, from their logs:

.. code-block:: text

   eco before: setup slow WNS -105.1 ps TNS -4689.9 ps, hold fast WNS 1.5 ps TNS 0.0 ps
   eco before: failing endpoints setup 162, hold 0; 263 pins over their slew limit
   eco.tcl: 69 drivers of loads over 300.0 ps at SS or FF, 60 given a stronger cell, 9 left
   eco.tcl: 50 nets with loads over 300.0 ps at SS or FF, 50 buffered, 0 left
   eco after: setup slow WNS -64.6 ps TNS -2680.0 ps, hold fast WNS 3.3 ps TNS 0.0 ps
   eco after: failing endpoints setup 126, hold 0; 7 pins over their slew limit
   eco_mend.tcl: 34 pins over 300.0 ps at SS or FF after the second route
   eco: slew 321.2 ps on net net11255, 33 loads 33.6 um from the driver, BUFx6f_ASAP7_75t_R eco_mend_buf_019648 at 0.2 of the way, 83.6 ps estimated, cells cover 52% of its 6 um square
   eco: slew 316.8 ps on net net10451, 1 loads 94.9 um from the driver, BUFx6f_ASAP7_75t_R eco_mend_buf_119649 at 0.4 of the way, 73.5 ps estimated, cells cover 49% of its 6 um square
   eco after the slew round: failing endpoints setup 126, hold 0; 0 pins over their slew limit
   eco_vt before: port registers 2534, worst offset from the mean (ps): slow +57.6, fast +43.0, typ +47.9; 10 beyond 50 ps
   eco_vt before: worst clock-pin slew at typical 59.1 ps (u_queue.g_entry[5].entry_q[48]$_DFF_P_/CLK), 0 pins over 60 ps
   eco_vt after: setup slow WNS 5.3 ps TNS 0.0 ps, hold fast WNS 6.2 ps TNS 0.0 ps
   eco_vt after: failing endpoints setup 0, hold 0; 0 pins over their slew limit
   eco_vt after: port registers 2534, worst offset from the mean (ps): slow +34.5, fast +35.0, typ +34.0; 0 beyond 50 ps
   eco_vt after: worst clock-pin slew at typical 57.8 ps (u_queue.g_entry[5].entry_q[48]$_DFF_P_/CLK), 0 pins over 60 ps

3. Sign-off
===========

The build's ``make signoff`` passed every check except routing, clocks and
electrical, which failed only because signoff/pending still held their rows
from run G1 ("nothing fails under the pending row ... remove the row"). The
rows were removed in commit 3bba541, which changes no stage input, and
``make signoff`` was run again in the same checkout at that commit: every
stage was up to date by its content stamps, so only sign-off and the own
checks ran (15 min 15 s).

``SIGNOFF PASS``: 27 checks passed; lock, frozen, antenna, rebuilt, levels,
faults and record not applicable (``--record`` wrote runs/signoff.csv).

======================================  =========================  ==========================
Target                                  Limit                      Run H1
======================================  =========================  ==========================
Setup slack, SS                         0 ps                       +3.8 ps (round read +5.3)
Hold slack, FF                          0 ps                       +6.2 ps
Port-register skew, SS / TT / FF        at most 50 ps              40.2 / 34.0 / 35.0 ps
Clock slew, TT                          at most 60 ps              57.8 ps, 0 pins over
Slew, SS / TT / FF                      at most 0.32 ns            0.299 / 0.284 / 0.287 ns
Router violations, shorts, opens        0                          0, 0, 0
Static IR drop, VDD / VSS               at most 3%                 1.98% / 2.18%
Power, workload at TT                                              129.0 mW
Placed cells                                                       67,780
======================================  =========================  ==========================

4. Views and release
====================

``make handoff-views`` in the build's checkout wrote and read back every view
from run H1's final database in 2 min 35 s: abstract 263.790 x 166.320 um
with 313 pins (75 west, 142 east, 94 north, 2 supply); timing read-back of
the func SDC at SS (setup +3.8 ps, hold +11.5 ps) and of the shift SDC at FF
(hold +6.2 ps); GDS with 238 cells.

``signoff run signoff/sandperch_mf.toml --release --out
build/signoff/release`` on the same build at commit 3bba541 (12 min 56 s):
``SIGNOFF PASS``, 28 checks passed, record among them.

5. Own checks
=============

==================  ====================================================
Check               Result
==================  ====================================================
four-state          2,786 checks over 400 edges, 0 failures
SLVT share          5.63% (3,816 of 67,758 cells), limit 32%
utilization         52.00%, eight scan chains of 994 and 995 flops
scan shift          7,959 flops in 8 chains, 2,985 cycles, 0 mismatches
netlist latency     match 16 cycles over 244 matches (limit 16), bank 3
                    cycles in each of the eight banks, spread 0
==================  ====================================================

The latency figures come from zero-delay Verilator simulation of run H1's
final netlist (``make netlist-latency``), with no annotated delays.

6. What it decided
==================

* The three changes closed run G1's three misses in one clean build. The
  clock-slew margin is thin: 57.8 ps against 60 ps on a candidate-queue
  leaf, which neither the split nor the round touched.
* Setup at sign-off came out 1.5 ps under the round's own figure (G1: equal,
  F3: 3.3 ps), inside the round's 5 ps target.
* Not checked here: the integration notes and the specification's clock and
  physical figures still quote run E13's database; they were not remeasured
  on run H1.
