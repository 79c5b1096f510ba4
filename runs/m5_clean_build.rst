.. ===========================================================================
.. m5_clean_build.rst : clean build of the gated-leaf cut and ECO slew margins
.. ===========================================================================

======================================================
Run M5: clean build of d9c0f7c, mend stage of fde8495
======================================================

Run M5 cloned commit d9c0f7c into a fresh folder with an empty build folder
and ran ``make signoff`` on the host of runs M1 to M4 with the same thread
counts, from 06:54. The commit holds run M4's RTL and constraints and three
flow changes made on run M4's misses:

* the tree step's leaf cut takes every clock buffer whose net clocks only
  registers, gated clocks' leaves too, and does not count the tree
  builder's dummy loads (``clkload*``); run M4's clock slew miss was behind
  such a leaf of queue entry 8's gated clock (13 registers over 89.7 um);
* the ECO stage's drive-strength step took drivers of loads over 280 ps and
  sized them for 240 ps, and its buffering took nets over 280 ps, on the
  reading that a resized driver's rerouted net had read up to 1.25 times
  its trial in run M4;
* the ECO stage's slew and hold round routes up to pass 8 and its mends up
  to pass 32.

The first mend of the ECO stage (``eco_mend.tcl``, still bounded at 64
passes in d9c0f7c) stood at 2 markers from pass 6 to pass 32 and then rose
to 13 at pass 33, 90 at pass 49 and 332 at pass 64, as run M4's slew round
had. That session was stopped at 09:23 in its second mend, commit fde8495
bounded every mend at pass 32, and ``make signoff`` was run again at 09:23
in the same build folder from a clean checkout of fde8495. Its content
stamps left every stage up to the ECO stage's first route (5_4_eco.odb) as
built from d9c0f7c, whose inputs to those stages are the same, and started
again at the mend stage. At 11:04, with the session's end near, that
session was stopped in the mends of its slew and hold round, whose markers
included the two that four mends had left (section 2), and the database and
constraints of the second route (5_route.odb, 5_route.sdc) were renamed by
hand to the stage's output (5_5_eco_mend.odb, 5_5_eco_mend.sdc), as the
stage does itself when the round leaves markers. ``make signoff`` then ran
once more in the same folder, from the threshold-voltage round on. So the
run is not one ``make signoff`` from an empty build folder, and it has one
step run by hand.

1. Floorplan to detailed route
==============================

Synthesis gave 60,966 cells (21,568.4 um2), as in runs M1 to M4. The tree
step cut 28 leaves over 35 um and added 32 leaf buffers (run M4: 14 and 14);
the leaves of queue entries 8 and 10 and of register-file counter 1 were among them.
Global route cleared its overflow at the 10th extra pass and ended its
setup rounds at +3.2 ps of setup and -3.8 ps of hold after a first round at
-130.4 ps (21 min 24 s). Detailed route reached zero violations after pass 7
in 46 min 31 s at 14 threads, with a peak of 36.4 GB.

2. ECO stage
============

.. code-block:: text

   eco before: setup slow WNS -17.8 ps TNS -79.9 ps, hold fast WNS -6.4 ps TNS -7.1 ps
   eco before: failing endpoints setup 10, hold 2; 75 pins over their slew limit
   eco.tcl: 80 drivers of loads over 280.0 ps at SS or FF, sized for 240.0 ps: 65 given a stronger cell, 15 left
   eco.tcl: 50 nets with loads over 280.0 ps at SS or FF, 50 buffered, 0 left
   [INFO RSZ-0046] Found 92 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   eco: 24 router markers after the route (Short M2: 13, ...)
   eco_mend.tcl: mend 1 left 2 markers            (fde8495: passes up to 32)
   eco: keep-out on M3 at the top edge of u_window.g_bank\[2\].u_bank.u_macro, (82.434, 86.184) - (99.154, 86.270) um
   eco_mend.tcl: mend 4 left 2 markers
   eco after: setup slow WNS -81.8 ps TNS -2491.8 ps, hold fast WNS 3.9 ps TNS 0.0 ps
   eco_mend.tcl: 135 pins over 300.0 ps at SS or FF after the second route
   eco_mend.tcl: 24 nets with loads over 300.0 ps at SS or FF, 22 buffered, 2 left
   eco: 7 router markers after the route (Metal Spacing M3: 2, Short M3: 1, Short M2: 4)

* Hold: the first round's repair inserted 67 buffers and the extraction
  after the second route read +3.9 ps at FF with scan_en free.
* Router markers: the same two M3 markers stood through all four mends,
  a spacing marker between net ``_014550_`` and bank 2's M3 obstruction at
  (89.89, 86.18) um and a short between ``_014550_`` and ``net9692`` at
  (99.47, 86.12) um, on the macro's top edge (y 86.184 um). From the
  second mend the M3 keep-out along that edge was in place, the first time
  that it ran in a route; the spacing marker lies inside the keep-out and
  came back unchanged. ``_014550_`` (driver ``_061004_``, INVx4, 10 loads)
  spans 49 um by 33 um. Why its route keeps that shape was
  not traced.
* Slew: on the second route's extraction 135 pins stood over the 300 ps
  target (run M4: 58), and the worst nets were those of drivers that the
  first round had resized: ``place13198`` (BUFx3 to BUFx12) 237.0 ps on the
  trial and 466.7 ps routed, ``place10742`` (BUFx3 to BUFx8) 238.8 to
  440.3 ps, ``place10739`` (BUFx2 to BUFx4) 218.6 to 426.1 ps, and
  ``net12378`` of ``place12388`` (BUFx6f to BUFx24, then buffered) 286.6 to
  467.5 ps. The margins of 280 and 240 ps resized 65 drivers where run M4's
  300 ps resized 30, and made the slew worse, not better; commit 1d2838f
  takes the step back to 300 ps.
* Setup fell from -17.8 ps before the stage to -81.8 ps after the second
  route, on the hash's ``u_hash.f1_row[0]`` registers and
  ``u_window.b1_cur_lines``.
* The slew and hold round buffered 22 of 24 nets; its route, now ending
  after pass 8, went from 1,937 markers at pass 0 to 7 at passes 5 to 7,
  without the later rise of run M4's round. The 7 included the two markers
  that four mends had left, and its mends were running when the session
  was stopped (see the start of this record).

3. Clock slew after the second route
====================================

A probe session read the register clock pins' slew at SS on the second
route's extraction (5_route.odb and 5_route_eco.spef), macros' clock pins
left out, on run M4's database of the same step and on run M5's:

=========================================  ==============  ==============
Register clock pins at SS                  Run M4          Run M5
=========================================  ==============  ==============
Worst                                      83.8 ps,        61.6 ps,
                                           u_queue.g_entry u_ingress.
                                           [8].entry_q[2]  in_tready
Second                                     66.9 ps         44.7 ps
Over 66 ps                                 2               0
=========================================  ==============  ==============

Sign-off judges clock slew at TT against 60 ps; run M4's entry-8 pin read
75.6 ps at TT before its threshold-voltage round, where this probe reads
83.8 ps at SS. Run M5's sign-off (section 5) read 51.6 ps at TT.

4. Threshold-voltage round to sign-off
======================================

The threshold-voltage round (``make signoff`` of fde8495, from 11:04) took
setup from -81.8 to -7.8 ps at SS with 77 swaps kept, left hold at +3.9 ps,
the port registers within +37.8 ps of the mean at SS, and the worst clock
pin at 51.6 ps at typical, with 121 pins over their slew limit on its own
timing. The final step, the GDS and sign-off followed.

5. Sign-off
===========

``signoff run`` on the final database, both modes (runs/signoff.csv):

=================================  ==========================================
Item                               Run M5
=================================  ==========================================
Setup slack, SS                    -7.8 ps, u_ingress.g_slot[4].keep_q[6] to
                                   u_window.b1_position[3], 2 of 18,807
                                   endpoints: fail (TT +136.5, FF +184.8)
Hold slack, FF                     +3.9 ps (SS +17.5, TT +11.6)
Port-register skew                 43.7 ps SS, 33.6 TT, 31.7 FF (limit 50)
Clock slew, TT                     51.6 ps at u_ingress.in_tready (0 of
                                   7,961 pins over 60)
Slew                               75 pins over 0.32 ns at SS, 67 at TT,
                                   111 at FF; worst place10671/A 0.478 ns:
                                   fail
Routing check                      0 violations, 0 shorts, 0 opens
DRC                                0 (on 92 of 459 windows)
LVS                                pass
IR drop                            2.04% VDD, 2.43% VSS (limit 3%)
Die                                263.79 x 166.32 um, 43,873.6 um2
Utilisation                        56.16% (cells, taps and macros)
Power                              129.3 mW
Match latency (bench)              135 cycles: fail, listed
=================================  ==========================================

Verdict: SIGNOFF FAIL on ``slack`` and ``electrical``; ``goals`` open on
the listed match latency. The sign-off routing check found no violation
where the flow's router reported two markers at bank 2's edge, and the DRC
deck's 92 windows were not checked for whether they hold that spot.

The project's own checks on the final database: four-state passed, SLVT
share 7.25% (4,959 of 68,392 cells), floorplan (utilization 52.02%, eight
scan chains of 995 or 996 flops) and scan shift passed, and the netlist
latency check failed on the listed match latency (135 cycles over 244
matches) with bank latency 3 in every bank and no output mismatch. The
correlation and figures reports that end the target were running when this
record was written and are not quoted.

6. Diagnosis
============

* The cut of gated leaves met clock slew at sign-off (51.6 ps at TT, run
  M4: 73.96 ps).

* Later router passes made a mend worse in both runs where they ran
  (run M4's slew round, run M5's first mend): every mend now ends after
  pass 32 (fde8495).
* A marker at a macro's edge on a long net can stand through every mend,
  keep-out or not (review W9).
* Resizing drivers on the routed database to leave room for the reroute
  made their nets far slower once rerouted; the step is back at 300 ps
  (1d2838f), and the slew that the rerouted nets lose stays open
  (review W8).

The picture runs/m5_routed.png shows the final GDS, M1 to M9, drawn by
``klayout -zz -r scripts/routed_picture.py -rd gds=6_final.gds -rd
png=runs/m5_routed.png -rd width=1200``.
