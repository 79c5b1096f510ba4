.. ===========================================================================
.. m1_clean_build.rst : build of the urgent-writer RTL with setup rounds
.. ===========================================================================

======================================================
Run M1: build of fa0c375 and f31cbb7
======================================================

Run M1 cloned commit fa0c375 (the urgent line writer, section 4.2 of the
specification) into a fresh folder with an empty build folder and ran
``make cts``. The clone was then moved to commit f31cbb7, whose stage inputs
up to the tree differ in none, and ``make signoff`` ran once from there with
no step run by hand: global route with the setup rounds of run K2, detailed
route, the ECO stage, the final step, sign-off and the project's own checks
(3 h 51 min for that part, on the host of runs J1 and K1 with the same thread
counts). Synthesis gave 60,966 cells, and the tree step ended at -0.1 ps on
placement parasitics.

1. Global route against the routed database
===========================================

The setup repair at global route stopped at -142.7 ps on the hash's
``f1_row`` paths (-338.8 ps before it), and the hold repair left -37.7 ps on
scan-in pins (RSZ-0064, 910 s). The setup rounds then brought the step to
its end figure:

.. code-block:: text

   global_route.tcl: round 1 on the routed repair: setup WNS -143.0 ps, TNS -19971.4 ps, hold WNS -37.7 ps
   global_route.tcl: round 2 on the routed repair: setup WNS -99.2 ps, TNS -5387.9 ps, hold WNS -37.7 ps
   global_route.tcl: round 3 on the routed repair: setup WNS -20.9 ps, TNS -70.8 ps, hold WNS -37.7 ps
   [INFO FLW-0009] Clock clk slack -1.322

``make correlation`` compared the end of global route with the routed
extraction before the ECO stage, over the 200 worst routed endpoints:

=====================================  ===========  ===========  ===========
Figure                                 Run J1       Run K1       Run M1
=====================================  ===========  ===========  ===========
WNS, estimate at end of global route   -15.5        -91.9        -1.3
WNS, routed, before the ECO stage      -88.7        -112.9       -6.0
WNS, routed less estimate              -73.2        -21.0        -4.7
Paths, mean difference                 -48.2        -32.6        -7.9
Failing endpoints, routed              150          119          4
=====================================  ===========  ===========  ===========

Global route needed 21 extra passes to clear its overflow (runs J1 and K1:
11 and 14), and detailed route took 1 h 6 min at 14 threads with a peak of
36.9 GB.

2. ECO stage and sign-off
=========================

The ECO stage met setup and left hold and the router's markers:

.. code-block:: text

   eco before: setup slow WNS -6.0 ps TNS -12.1 ps, hold fast WNS -22.1 ps TNS -47.2 ps
   eco after: setup slow WNS 6.3 ps TNS 0.0 ps, hold fast WNS -4.1 ps TNS -4.1 ps
   eco: 8 router markers after the route (Lef58SpacingEndOfLine M4: 2, Lef58EolKeepOut M4: 6)
   eco_mend.tcl: the slew round left 8 router markers, so its changes are not written; the database from the second route stands

Sign-off ended with SIGNOFF FAIL. It passed 22 checks, among them setup in
both modes (+6.3 ps at SS), electrical (no slew pin over the limit), IR drop
(2.25% on VDD, 2.44% on VSS), LVS, equivalence, gate-level simulation, the
bench, coverage and mutants. The failures are in the pending list:

.. code-block:: text

   fail hold/func/FF: -0.004056 ns (at least 0), u_window.bank_wdata[63]$_DFF_P_/QN to u_window.g_bank[3].u_bank.u_macro/wd_in[63]; 2 of 18807 endpoints miss
   fail port_skew/func/SS/clk: 0.078905 ns (at most 0.05), u_row_table.buffer_pos[1][71]$_DFF_P_/CLK at 0.3021, mean 0.381; 7 of 2543 port registers over
   fail slew/func/TT: 78.776 ps (at most 60), u_row_table.f3_row[7]$_DFF_P_/CLK; 8 of 7961 pins over
   fail rules/Lef58EolKeepOut/M4: 3 in violations.txt: _007496_ and net9913 at 91.775 98.304 um
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (91.76, 98.32)
   fail die_area_um2: 43892 (at most 43874)

The project's own checks passed: four-state reset, SLVT share 9.41%, the
floorplan and scan targets, scan shift through the 8 chains, and the final
netlist's latency (16 cycles, bank latency 3 in every bank).

3. Diagnosis and what follows
=============================

The setup rounds did what run K2 showed: the global-route estimate now
predicts the routed setup to 4.7 ps, and the ECO stage starts 6 ps short
instead of 89 to 113 ps. The misses that are left are elsewhere:

* The die is 0.108 um wider than the frozen outline, because the floorplan
  script sizes the core from the synthesised area, and this netlist differs
  from run H1's. The outline has to come from the frozen figures.
* Clock slew and port-register skew fall on the row-table buffer's leaves
  (``u_row_table.f3_row``, ``buffer_pos``), the tree that the tree step's
  leaf split serves (review L17). The leaf split and the threshold-voltage
  round did not bring them under the limits here.
* The ECO stage's second route left 8 M4 end-of-line markers on two nets,
  and because of them the slew round's result was discarded.
* Hold at the write data of bank 3 was repaired on the placement estimate
  of the changed nets and read -4.1 ps routed.

None of these was worked on in this run. The tree's clock-arrival spread
(367 to 534 ps at SS in run K2) and the ``f1_row`` paths, which set the
repair's worst slack in runs K1, K2 and M1, are the larger causes behind the
clock and skew misses and the setup repair's effort.
