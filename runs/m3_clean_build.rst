.. ===========================================================================
.. m3_clean_build.rst : clean build of the frozen outline and flow fixes
.. ===========================================================================

======================================================
Run M3: clean build of ff52d92
======================================================

Run M3 cloned commit ff52d92 into a fresh folder with an empty build folder
and ran ``make signoff`` once, with no step run by hand, on the host of runs
M1 and M2 with the same thread counts. The commit holds the RTL of run M1
(the urgent line writer) and five flow changes made on the causes of run
M1's and run M2's misses:

* the die and core are set from the frozen outline in the flow settings,
  and the script that sized the core from the synthesised area is removed;
* M6 keeps back 10% of its tracks at global route instead of 20%, and the
  extra passes are bounded at 60 instead of 30;
* the tree step cuts register leaves spread over 35 um (was 60 um);
* the ECO stage repairs hold at macro inputs to 10 ps more margin;
* the ECO stage's mend of router markers is repeated with a wider
  neighbourhood, up to three times.

The run reached the ECO stage's slew round and no further, so no figure
below is sign-off's.

1. Floorplan to global route
============================

Synthesis gave 60,966 cells, as in runs M1 and M2. The floorplan took the
frozen outline: core area 42,034.1 um2, die 263.79 x 166.32 um. The tree
step cut 14 leaves (13 of the row-table buffer's gated clock, from 35.1 to
71.4 um) and added 15 leaf buffers. On placement parasitics it ended at
-1.1 ps of setup and +7.9 ps of hold, and the port registers stood within
-28.0 to +33.2 ps of the mean arrival at SS (run M2's tree: -32.9 to
+57.1 ps, 167 beyond 50 ps).

The first global route cleared its overflow at the 12th extra pass. The
probe behind the M6 setting ran the first global route alone on run M2's
tree database, at four threads and with a bound of 60 passes:

=================================================  ==============  ==========
M6 kept back                                       Overflow clear  Time (s)
=================================================  ==============  ==========
20% (runs M1 and M2)                               19th pass       479
10%                                                12th pass       136
20%, and 5% on M5 to M7 over each macro            not cleared     stopped
=================================================  ==============  ==========

With the region adjustment the router's resource table read a reduction of
-374.89% on M5, and 1,980 places overflowed after five passes against 186,
so that form was dropped. Global route then repaired and ran its setup
rounds:

.. code-block:: text

   global_route.tcl: round 1 on the routed repair: setup WNS -52.7 ps, TNS -667.1 ps, hold WNS -6.7 ps
   global_route.tcl: round 2 on the routed repair: setup WNS 9.0 ps, TNS 0.0 ps, hold WNS -6.7 ps
   [INFO FLW-0009] Clock clk slack 9.013

The step took 23 min 23 s.

2. Detailed route and ECO stage
===============================

Detailed route reached zero violations in 1 h 15 min at 14 threads, with a
peak of 36.3 GB. The ECO stage's extraction read the routed database at
-30.9 ps of setup and -13.4 ps of hold, so the routed setup was 39.9 ps
below the end of global route (run M1: 4.7 ps). The hold repair at macro
inputs worked as meant on the estimate:

.. code-block:: text

   [INFO RSZ-0046] Found 62 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -23.394 | -116.140 | u_window.g_bank[3].u_bank.u_macro/wd_in[82]
       final |       0 |      15 |            0 |    +0.0% |   5.146 |   0.000 | u_row_table.g_macro[8].u_rf.u_macro/wdata_in[4]

The stage's first route left 12 markers (11 M2 shorts, 1 M3 spacing). The
first mend cleared all but one, and the second and third mends, each with
the neighbourhood doubled, left the same one:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_window.g_bank\[2\].u_bank.u_macro net:u_window.g_bank\[3\].u_bank.rdata\[5\]
       bbox = (84.5280, 86.1840) - (84.5460, 86.1970) on Layer M3
   eco_mend.tcl: mend 3 left 1 markers
   eco after: setup slow WNS -4.1 ps TNS -4.1 ps, hold fast WNS -11.5 ps TNS -11.5 ps

The hold miss is on ``u_window.g_bank[3].u_bank.u_macro/wd_in[25]``
(-11.5 ps at FF), the setup miss on ``u_hash.f1_row[0][37]`` (-4.1 ps at
SS). The stage's slew round then buffered the 4 nets behind 19 pins over
300 ps. Its route left two markers (M3 spacing and an M2 short), and its
mends were running when this record was written. The run is stopped there
with the session, so it has no sign-off, and its threshold-voltage round,
final step and GDS were not built.

3. Diagnosis
============

* The outline and the global-route margin are mended at their causes: the
  die no longer depends on the netlist, and global route cleared at the
  12th pass, where run M2 did not clear in 30.
* Bank 3's write data is the hold miss of runs M1 and M3. Its clock is late:
  the tree step left bank 3's clock 38.0 ps after the mean of its
  fan-in registers at FF (bank 5: +58.3 ps), because no tap within reach of
  the macro-tap rounds was earlier. The ECO stage's repair brought bank 3's
  inputs to 15 ps on the estimate of the nets that it changed, and the
  extraction after the stage's routes read -11.5 ps on one of them, so the
  estimate missed by more than 26 ps there. Why it missed by that much was
  not traced in this run.
* The marker that the mends leave lies between an M3 via landing of a net
  that passes over bank 2's top edge and the macro's M3 obstruction, 0.013
  um apart, the same kind as run G1's. The first route had left one of the
  same kind at (92.232, 86.184) um, on the same edge, which the first mend
  cleared. Widening the neighbourhood does not help, because no other net is
  near the spot. A keep-out on M3 from the macro's edge to 0.1 um past the
  marker, for the mend's route alone, was written but not run to its end, so
  it is not in the flow.
* Clock slew and port-register skew are judged by sign-off, which had not
  run at the time of writing.
