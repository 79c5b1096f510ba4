.. ===========================================================================
.. m4_clean_build.rst : clean build of the ECO stage's hold and mend fixes
.. ===========================================================================

======================================================
Run M4: clean build of 838c411
======================================================

Run M4 cloned commit 838c411 into a fresh folder with an empty build folder
and ran ``make signoff`` once, with no step run by hand, on the host of runs
M1 to M3 with the same thread counts (sign-off at 14 threads from this
commit). It started at 00:31 and sign-off's verdict came at 05:34; the
project's own checks followed, and the correlation and figures reports that
end the target were still running when this record was written, so their
output is not quoted here. The target fails in any case, on sign-off's
verdict and on the netlist latency check. The
commit holds run M3's RTL, constraints and flow up to detailed route, and
four changes to the ECO stage made on run M3's misses:

* the hold repair estimates the nets that it makes or splits on M6, the
  least resistive signal layer, instead of the platform's signal wire
  (32 ohm/um), since long routed nets run at 12 to 20 ohm/um and the split
  nets had read more delay on the estimate than once routed;
* the stage repairs hold again on the second route's extraction when the
  worst hold slack at FF is under 1 ps;
* from the second mend on, a marker left at a macro's top or bottom edge
  gets an M3 keep-out along that edge for the later routes;
* the threshold-voltage round takes cells of paths under 1 ps of hold to R.

Verdict: SIGNOFF FAIL. Failed: ``electrical`` (slew), ``clocks`` (clock
slew at TT, listed), ``goals`` (match latency, listed) and, as items that
pass now, the pending rows of ``routing``, ``drc``, ``slack`` and the die
area, which signoff/pending no longer holds.

1. Floorplan to detailed route
==============================

Synthesis gave 60,966 cells, as in runs M1 to M3; sign-off counts 60,946
synthesised and 69,358 placed. The floorplan took the frozen outline (die
263.79 x 166.32 um, core 42,034.1 um2). The tree step cut 14 leaves over
35 um (13 of the row-table buffer's gated clock, one of the register
tree) and added 14 leaf buffers. Its macro taps left banks 2, 3 and 4 clocked 41.0, 38.7 and
65.3 ps after the mean of their fan-in registers at FF, and bank 7 25.5 ps
before. Global route cleared its overflow at the 10th extra pass and ended
its setup rounds at +11.7 ps of setup and +6.6 ps of hold (22 min 38 s).
Detailed route reached zero violations in 1 h 6 min at 14 threads, with a
peak of 37.7 GB.

2. ECO stage
============

.. code-block:: text

   eco before: setup slow WNS -12.0 ps TNS -14.0 ps, hold fast WNS -10.6 ps TNS -93.4 ps
   [INFO RSZ-0046] Found 494 endpoints with hold violations.
           0 | ... | -11.692 | -1035.337 | u_row_table.g_macro[5].u_rf.u_macro/wdata_in[20]
       final | ... 57 ... |   5.040 |   0.000 | u_tag_filter.hit_pos[0][67]$_DFF_P_/D
   eco: 11 router markers after the route (Short M2: 8, Lef58EolKeepOut M6: 3)
   eco_mend.tcl: mend 1 left 0 markers
   eco after: setup slow WNS -16.1 ps TNS -124.6 ps, hold fast WNS 5.6 ps TNS 0.0 ps
   eco_mend.tcl: hold at FF with scan_en free after the second route: WNS 5.6 ps, 0 endpoints failing

The routed database read 18.3 ps of setup below the end of global route
(run M3: 39.9 ps). The hold repair, with 10 ps more margin at the macros'
inputs and its new nets on the M6 estimate, inserted 57 buffers, and the
extraction after the second route read +5.6 ps at FF: the estimate did not
overstate hold this time (run M3: 15 ps on the estimate, -11.5 ps
extracted). The first mend cleared all 11 markers, so no keep-out was made
and that change was not exercised in a route.

The slew and hold round then found 58 pins over the 300 ps target and hold
at +5.6 ps, so it buffered 5 of 6 nets and repaired no hold. Its route of
10 changed nets went from 19 markers at pass 33 and 12 at pass 41 to 162 at
pass 49 and 419 at pass 64, all in one square from (59.3, 103.7) to (67.8,
111.3) um near the read data of banks 0 and 1. Each of the four mends
destroyed 554 to 1,266 nets' wires, the router's passes 0 and 1 went from
about 7,500 markers to 810, and from pass 2 on every pass ended at the same
419 in about a second; the four reports are identical to the round's own.
Why the later passes stopped working there was not traced. As the stage
provides, the round's changes were not written, and the database of the
second route stood (2 h 12 min for the session, of which 1 h 34 min in the
round).

The threshold-voltage round (6 min) took setup from -16.1 to +5.0 ps at SS
with 20 swaps, the worst port register from +43.2 to +39.7 ps at SS, and
tried three clock drivers in SL for clock slew at TT. Hold stayed at
+5.6 ps, so its new hold step had nothing to do. It ended with 13 pins over
their slew limit on the round's own timing and one clock pin at 74.0 ps at
TT.

3. Sign-off
===========

``signoff run`` on the final database, both modes (17 figures in
runs/signoff.csv):

=================================  ==========================================
Item                               Run M4
=================================  ==========================================
Setup slack, SS                    +5.0 ps (TT +137.2, FF +199.1)
Hold slack, FF                     +5.6 ps (SS +22.9, TT +13.3)
Port-register skew                 42.1 ps SS, 34.7 TT, 32.0 FF (limit 50)
Clock slew, TT                     73.96 ps at u_queue.g_entry[8].entry_q[2]
                                   (1 of 7,961 pins over 60): fail, listed
Slew                               8 pins over 0.32 ns at SS, 10 at TT, 12
                                   at FF; worst place10746/A 0.358 ns: fail
Router markers, routing check      0
DRC                                0 (on 92 of 459 windows)
LVS                                pass
IR drop                            2.02% VDD, 2.33% VSS (limit 3%)
Die                                263.79 x 166.32 um, 43,873.6 um2
Utilisation                        56.36% (cells, taps and macros)
Power                              129.5 mW
Match latency (bench)              135 cycles: fail, listed
=================================  ==========================================

4. Diagnosis
============

* Hold, the outline, routing and DRC pass at sign-off on this build; the
  pending rows for them are removed.
* The slew miss is the slew round's: on the second route's extraction 58
  pins stood over the 300 ps target, the round that buffers them could not
  route its 10 nets, and the threshold-voltage round's SL swaps on the
  drivers did not bring the worst loads under 0.32 ns.
* The project's own checks on the final database: four-state, SLVT share
  (7.73%, 5,357 of 69,336 cells), floorplan (utilization 52.02%, eight scan
  chains of 995 or 996 flops) and scan shift passed; the netlist latency
  check failed on the listed match latency (135 cycles over 244 matches)
  with bank latency 3 in every bank and no output mismatch.
* The clock slew miss is one pin behind the gated clock of queue entry 8
  (driver clkbuf_2_2_0_u_queue.g_entry[8].entry_clk), at 75.6 ps before
  the threshold-voltage round and 74.0 ps after its driver went to SL. The
  tree step's leaf cut did not name that net; its spread was not read in
  this run.

The picture runs/m4_routed.png shows the final GDS, M1 to M9, drawn by
``klayout -zz -r scripts/routed_picture.py -rd gds=6_final.gds -rd
png=runs/m4_routed.png -rd width=1200``.
