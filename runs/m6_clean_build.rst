.. ===========================================================================
.. m6_clean_build.rst : clean build of main at dfa7010
.. ===========================================================================

=================================
Run M6: clean build of dfa7010
=================================

Run M6 cloned commit dfa7010 into a fresh folder with an empty build folder
and ran ``make signoff`` once, from 23:47:52 to 03:19:19 (3 h 31 min), on
the host of runs M1 to M5 with the same thread counts. No step was run by
hand. The commit holds run M4's RTL and constraints and the flow of commit
1d2838f (comments aside): the leaf cut that takes gated clocks' leaves, the
ECO stage's drive-strength and buffering step at 300 ps, every mend's route
ending after pass 32 and the slew and hold round's route after pass 8.

1. Floorplan to detailed route
==============================

=============================  =============  ==============================
Stage                          Ended          Result
=============================  =============  ==============================
Synthesis                      23:49:31       60,946 cells
Placement                      00:03:20
Clock tree                     00:07:43       26 leaves over 35 um cut, 29
                                              leaf buffers added
Global route                   00:27:43       overflow cleared at the 11th
                                              extra pass; setup rounds
                                              -45.0, -9.5, +1.9 ps; hold
                                              +3.0 ps (20 min)
Detailed route                 01:33:52       0 violations after pass 4,
                                              66 min at 14 threads, peak
                                              36.9 GB
=============================  =============  ==============================

2. ECO stage
============

.. code-block:: text

   eco before: setup slow WNS -38.7 ps TNS -140.6 ps, hold fast WNS -4.7 ps TNS -6.2 ps
   eco before: failing endpoints setup 9, hold 3; 130 pins over their slew limit
   eco.tcl: 38 drivers of loads over 300.0 ps at SS or FF, sized for 300.0 ps: 35 given a stronger cell, 3 left
   eco.tcl: 21 nets with loads over 300.0 ps at SS or FF, 20 buffered, 1 left
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco.tcl: 237 changed nets to route again (158 wires removed)
   eco: 3 router markers after the route (Metal Spacing M3: 1, Short M2: 2)
   eco_mend.tcl: mend 1 left 0 markers
   eco after: setup slow WNS -7.5 ps TNS -14.9 ps, hold fast WNS 3.5 ps TNS 0.0 ps
   eco after: failing endpoints setup 2, hold 0; 58 pins over their slew limit
   eco_mend.tcl: 76 pins over 300.0 ps at SS or FF after the second route
   eco_mend.tcl: 11 nets with loads over 300.0 ps at SS or FF, 10 buffered, 1 left
   eco_mend.tcl: 0 router markers left after the slew and hold round
   eco after the slew and hold round: setup slow WNS -6.4 ps TNS -12.4 ps, hold fast WNS 3.2 ps TNS 0.0 ps
   eco after the slew and hold round: failing endpoints setup 2, hold 0; 3 pins over their slew limit
   eco_mend.tcl: 8 pins over 300.0 ps at SS or FF after the slew and hold round

The ECO stage ran from 01:34 to 02:48 (first round and route 26 min, mend
stage 47 min). The first route's three markers included an M3 spacing
marker at bank 2's top edge (section 4); the first mend cleared all three,
so no keep-out was made. The threshold-voltage round (02:48 to 02:52)
kept 6 swaps and ended at +9.6 ps of setup at SS, +3.2 ps of hold at FF,
3 pins over the slew limit and 52.7 ps of clock slew at typical.

3. Sign-off
===========

``signoff run`` on the final database, both modes (runs/signoff.csv,
02:57 to 03:14):

=================================  ==========================================
Item                               Run M6
=================================  ==========================================
Setup slack, SS                    +9.6 ps, u_queue.head_valid to
                                   u_window.b1_cur_lines[14]
Hold slack, FF                     +3.2 ps, u_row_table.buffer_tag[1][0]
                                   to scan_out[4]
Port-register skew                 39.6 ps SS, 32.5 TT, 28.5 FF (limit 50)
Clock slew, TT                     52.7 ps at u_ingress.in_tready (0 of
                                   7,961 pins over 60)
Slew                               3 pins over 0.32 ns at SS, TT and FF,
                                   all on net12814; worst
                                   eco_mend_buf_720401/A 0.397 ns at SS,
                                   _092370_/A 0.385 ns: fail, listed
Capacitance                        0 pins over
Routing check                      0 violations, 0 shorts, 0 of 69,870
                                   nets open
DRC                                clean (the deck's 258 rules)
LVS                                pass
IR drop                            2.00% VDD, 2.40% VSS (limit 3%)
Die                                263.79 x 166.32 um, 43,873.6 um2
Cells                              54,790 (buffers and ties aside),
                                   60,946 synthesised
Power                              129.3 mW
Match latency (bench)              135 cycles: fail, listed
=================================  ==========================================

Verdict: SIGNOFF FAIL. The one failing check is ``slack``, and only through
its ``pending/*`` item: setup and hold passed, so the pending row for slack
(run M5's -7.8 ps) no longer holds and sign-off asks for its removal.
``electrical`` (slew) and ``goals`` (match latency) are open on listed
rows. With the slack row removed, the same database gives SIGNOFF OPEN,
not PASS: three pins of one net stand over the slew limit.

The project's own checks on the final database: four-state passed, SLVT
share 8.52% (5,831 of 68,411 cells), floorplan (utilization 52.02%, eight
scan chains of 995 or 996 flops) and scan shift passed, and the netlist
latency check failed on the listed match latency alone (135 cycles over
244 matches; 16 from the beat of byte x+16; bank latency 3 in every bank,
0 mismatches). The correlation and figures reports ran to their end; the
figures' allowance for hold at FF less 6 ps for flat timing reads -2.8 ps.

4. Diagnosis
============

The slew miss
-------------

The three pins over the limit are the loads of one net, ``net12814``,
driven by ``place12824`` (BUFx2, SL) at (59.2, 60.1) um: the input of
``eco_mend_buf_720401`` at (101.3, 57.9) um and ``_092370_`` and
``_094233_`` at (98.3 to 108.9, 95.7) um. The slew and hold round had
buffered the net's one far load with ``eco_mend_buf_720401`` and estimated
the net at 146.3 ps on the placement estimate; its route came out at
177.0 um (M2 12.5, M3 57.8, M4 29.1, M5 57.3, M6 16.3, M7 4.1 um, 174
vias) for a Steiner length of about 90 um, and sign-off read 397.4 ps at
SS. Nothing after that round buffers a net, and the threshold-voltage
round has no stronger cell of the same size for a BUFx2 already in SL.

Nets routed again in the ECO stage (review W8)
----------------------------------------------

The routed wires of the nets whose drivers the first round resized and did
not buffer were read from DEF of the routed database before the stage
(5_3_fillcell.odb) and after its first route (5_4_eco.odb), with the length
of each net on each layer summed from its routed segments (a probe script,
not committed). Of the 35 resized drivers, 26 drive such nets:

=========================  ====================  ======================
26 nets                    Before the stage      After the first route
=========================  ====================  ======================
Wire length                3,573.9 um            3,619.7 um
On M2 and M3               1,244.0 um            1,585.4 um
Vias                       2,951                 3,742
=========================  ====================  ======================

Single nets moved down or detoured: ``_042325_`` from 90.1 um with 0.6 um
on M2 and M3 to 133.9 um with 63.5 um there; ``_013101_`` from 2.4 to
39.2 um on M2 and M3 and from 31 to 112 vias; ``_015238_`` from 74.9 to
122.3 um; others came out shorter. A net routed again among the kept wires
of a routed block finds the upper layers' tracks along its guides taken
and comes out lower and longer, and M2 and M3 carry 1.8 to 2.3 times the
resistance per um of M4 and 3.1 to 3.9 times that of M6 in the flow's
layer values.
So a net that the stage changes reads slower than the estimate on which
the change was made, and the stage's result depends on how few nets reach
it.

Where the slow nets come from
-----------------------------

130 pins stood over their slew limit on the routed database before the
stage. A probe session routed run M6's global-route database (5_1_grt.odb)
globally again, read the global-route estimate of every input pin's slew at
SS and FF with scan_en free, and set it beside the routed extraction's
(5_3_fillcell.spef) for the 128 pins over 320 ps there (up to 364.7 ps):

========================================  ======
Global-route estimate of those 128 pins   Pins
========================================  ======
Over 320 ps                               45
256 to 320 ps                             33
230 to 256 ps                             9
200 to 230 ps                             9
Under 200 ps                              32
========================================  ======

The routed slew read 0.72 to 1.60 times the estimate (median 1.08). The
stage's slew repair at global route aims at the 320 ps limit itself and
runs before the setup and hold repairs and the setup rounds, which leave
some nets over it; on that estimate, 213 pins read over 320 ps and 926 over
256 ps. Of the 32 pins under 200 ps on the estimate, 31 are loads of one
net, ``net12625`` (76 loads), which the first round then buffered.

The marker at bank 2's top edge (review W9)
-------------------------------------------

The first route's M3 spacing marker lay at (83.160, 86.184) to (83.178,
86.197) um, between net ``_021193_`` (a resized driver's net) and bank 2's
obstruction, whose top edge is at y 86.184 um. In DEF of 5_4_eco.odb the
net has an M2 wire on y 86.211 um, the first M2 track above the edge, from
x 83.169 to 99.621 um along the macro, and a VIA23 at each end; the VIA23 at
x 83.169 um puts its M3 pad 13 nm from the macro's M3 obstruction, which
covers the whole outline from M1 to M4. Run M5's two markers of net
``_014550_`` lay on the same edge. In run M6 the first mend routed the net
elsewhere; in run M5 four mends did not.

The picture runs/m6_routed.png shows the final GDS, M1 to M9, drawn by
``klayout -zz -r scripts/routed_picture.py -rd gds=6_final.gds -rd
png=runs/m6_routed.png -rd width=1200``.

5. Flow changes after the run
=============================

Commit a23315b changes the flow on the three causes of section 4:

* global route repairs slew to 20% below the limit (256 ps), and once more
  after its setup rounds;
* the ECO stage's slew and hold round is judged again on its own
  extraction and runs a second time while a load stands over the target
  or hold under its trigger there;
* global route puts an M2 keep-out one M2 pitch deep along every macro's
  top and bottom edge, which the routes of the ECO stage keep and the
  threshold-voltage round takes out.

None of these has run in a build to sign-off. They were tried as follows.

Global route of a23315b on run M6's tree database (a copy of run M6's build
folder up to 4_cts.odb, ``make grt`` in a checkout of a23315b's flow): 40
keep-outs along 20 macros; the first slew repair found 349 violations at
the margin and inserted 581 buffers in 314 nets (run M6: 101 and 182 in
105 nets); the setup rounds ended at +0.7 ps; the last slew repair found 22
violations and inserted 38 buffers, and left setup at +0.7 ps, hold at
-1.4 ps and no pin over the limit on its estimate; the overflow cleared at
the 13th extra pass (run M6: 11th), and the step took 31 min 13 s (run M6:
19 min 59 s). A fresh global route of each step's database, read as in
section 4:

============================  ==========  ==========
Global-route estimate         Run M6      a23315b
============================  ==========  ==========
Pins over 320 ps              213         66
Pins over 300 ps              309         110
Pins over 256 ps              926         370
Worst                         678.0 ps    470.9 ps
============================  ==========  ==========

The second slew and hold round ran in a session on run M6's mended database
(5_5_eco_mend.odb, 5_route_eco.spef) with the route, extraction and writes
stubbed, so that the round's own steps ran on the extraction: it found 8
pins over 300 ps, buffered ``net12814`` (421.3 ps on the extraction) with a
BUFx6f and ``_012956_`` (300.2 ps), left ``u_ingress.g_walk_byte[2].byte_index[1]``
(313.5 ps), which its buffering takes only between cells, and named its
reports ``eco_route_3_round2.rpt`` and ``eco_route_4_round2.rpt``. Its route
did not run there.
