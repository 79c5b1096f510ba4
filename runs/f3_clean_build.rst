.. ===========================================================================
.. f3_clean_build.rst : clean build of ac6bdfe, ECO stage of 12cda0c
.. ===========================================================================

==============================================================
Run F3: clean build of commit ac6bdfe, ECO stage of 12cda0c
==============================================================

Run F3 cloned commit ac6bdfe into a fresh folder with an empty build folder
and ran ``make signoff``. Commit ac6bdfe added a step to the ECO stage that
gives the driver of each net over 300 ps of slew a stronger cell, timed on
the routed extraction (flow/eco.tcl, section 2). Synthesis, placement, tree,
global route and detailed route ran from that checkout. The first ECO
attempt counted every net as changed and dropped all 70,995 wires, because
the new step's log line wrote over the variable that holds the nets' pin
signatures. That attempt was stopped. Commit 12cda0c renamed the variables,
and ``make signoff`` was run again in the same checkout after a fast-forward
to 12cda0c, which rebuilt only the ECO stage and what follows it, since the
stage stamps of everything before it were unchanged. Run F3 is therefore not
one clean-checkout build.

1. Flow
=======

The stages took the times listed below.

=====================  =============  ==============================================
Stage                  Elapsed        Result
=====================  =============  ==============================================
Synthesis              1 min 10 s     60,989 cells
Floorplan to PDN       1 min 39 s
Global placement       8 min 41 s
Detailed placement     3 min 21 s
Clock tree             3 min 49 s
Global route, repair   28 min 54 s    overflow cleared at the 15th extra pass
Detailed route         55 min 21 s    0 violations after 8 passes
ECO repair and route   26 min         250 changed nets, 7 M2 shorts left
ECO second route       17 min         146 nets routed again, 0 violations
Threshold-voltage      7 min 30 s     77 swaps kept, 59 undone
Final, GDS             about 5 min
Sign-off, own checks   18 min
=====================  =============  ==============================================

The repair at global route reached +0.1 ps of setup on the global-route
estimate (run F2: -61.6 ps) and left hold at -0.7 ps on one shift path. The
detailed route went 31,089, 6,509, 5,340, 226, 27, 3, 3 and 0 over its
passes.

The ECO stage, from the log of its second attempt:

.. code-block:: text

   eco before: setup slow WNS -76.3 ps TNS -4492.6 ps, hold fast WNS 3.7 ps TNS 0.0 ps
   eco before: failing endpoints setup 162, hold 0; 308 pins over their slew limit
   eco.tcl: 61 drivers of loads over 300.0 ps at SS, 51 given a stronger cell, 10 left
   eco after drive strength: failing endpoints setup 157, hold 0; 213 pins over their slew limit
   eco after: setup slow WNS -61.0 ps TNS -2948.7 ps, hold fast WNS 3.5 ps TNS 0.0 ps
   eco after: failing endpoints setup 134, hold 0; 122 pins over their slew limit
   eco_vt before: port registers 2534, worst offset from the mean (ps): slow +60.1, fast +44.9, typ +50.6; 20 beyond 50 ps
   eco_vt after: setup slow WNS 2.3 ps TNS 0.0 ps, hold fast WNS 3.5 ps TNS 0.0 ps
   eco_vt after: failing endpoints setup 0, hold 0; 95 pins over their slew limit
   eco_vt after: port registers 2534, worst offset from the mean (ps): slow +43.3, fast +36.5, typ +36.0; 0 beyond 50 ps

2. Sign-off
===========

``SIGNOFF FAIL``: 24 checks passed, slack and clocks failed, electrical
was open. Record was not judged, since ``--record`` wrote the figures to
runs/signoff.csv, which now holds run F3's.

* **slack**: setup -1.0 ps at SS from ``seq_tready`` to
  ``u_emitter.seq_body[2][29]``, 2 of 18,803 endpoints, 1.9 ps in all.
  The round's own session read +2.3 ps. Hold met (+2.4 ps at FF).
* **clocks**: port-register skew 50.8 ps at SS
  (``u_row_table.buffer_pos[1][12]``, early of the mean, 3 of 2,543 over 50
  ps), 44.5 ps at TT and 41.0 ps at FF. The round read at most 43.3 ps.
  Clock slew 43.7 ps at TT.
* **electrical**: 13 pins over 0.32 ns at SS, 48 at TT and 93 at FF, the
  worst at ``place10292/A`` (0.366, 0.370 and 0.379 ns), on the net of
  ``place10310``. The new step made that buffer a BUFx24 from a BUFx10, which
  took its net from 362.7 to 342.8 ps at SS. Run E13 had 19 pins at SS, 1
  at TT and none at FF.
* Passed, among others: routing (0 violations), drc (0 markers on the
  judged windows), lvs, ir (2.14%), power (129.5 mW), grid, macros,
  placement, equiv, gatesim, sdc, constrained.

The two timing misses are smaller than the spread between the round's
timing and sign-off's on this database. On run F2's database the two agreed
(run E13), so the round's targets have not yet been set from a measured
spread. The slew misses moved to the fast corner, which the new step did not
judge. The step now judges the slow and fast corners alike (flow/eco.tcl,
after this run). Run again up to the end of the step on run F3's routed
database, it still took ``place10310`` to a BUFx24 (362.8 to 355.0 ps over
both corners) and left 127 pins over 320 ps at SS and 102 at FF before the
repair. A stronger cell gains little on these wires, and the nets need
buffering. That change has not been built.

3. Views and release bars
=========================

``make handoff-views`` on run F3's final database wrote and read back every
view (abstract, Liberty at SS and FF, GDS, netlists, SPEF, SDC).

``signoff run --release`` on the same build ended with ``SIGNOFF FAIL``: 24
checks passed, and slack, clocks and electrical failed with the figures of
section 2, since the release bars admit no pending row. Record failed too,
because the checkout's runs/signoff.csv had been set back to run F2's
figures before that run (setup recorded as -87.5 ps). No release was cut.

4. Own checks
=============

The project's own checks on the final database all passed, as listed below.

==================  ====================================================
Check               Result
==================  ====================================================
four-state          2,786 checks over 400 edges, 0 failures
SLVT share          5.82% (4,051 of 69,588 cells), limit 32%
utilization         52.00%, eight scan chains of 994 and 995 flops
scan shift          7,959 flops in 8 chains, 0 mismatches
netlist latency     match 16 cycles (limit 16), bank 3 cycles in each of
                    the eight banks, spread 0
==================  ====================================================

5. Global placement at one thread
=================================

The global placement step was run twice more, at one thread each, from run
F2's floorplan and I/O placement. Both runs wrote byte-identical databases
(10 min 44 s and 10 min 33 s, against 6 min 42 s at 8 threads). The flow
runs both global placement steps at one thread after this run (Makefile,
``PLACE_CORES``); no full build has used that yet.

Picture: runs/f3_routed.png (M1 to M7 and the M8/M9 grid of F3's GDS).
