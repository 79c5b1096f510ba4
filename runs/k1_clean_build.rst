.. ===========================================================================
.. k1_clean_build.rst : clean build of 6360de7, fitted wire capacitance
.. ===========================================================================

======================================================
Run K1: clean build of commit 6360de7
======================================================

Run K1 cloned commit 6360de7 into a fresh folder with an empty build folder
and ran ``make signoff`` once, with no step run by hand, on the host of run
J1 (AMD EPYC, 15 cores; tools and thread counts as in run J1). It is the
first build with the changes that followed run J1's correlation study:

* the tree step, global route and the stage reports estimate M3, M4, M6 and
  M7 with the capacitance fitted to J1's routed extraction, and placement
  wires with 1.09 times the platform's capacitance (flow/wire_rc.tcl);
* the repair at global route keeps a setup margin of 20 ps;
* the ECO stage's retry after DRT-1231 mends every pin the router names, up
  to four times.

1. Flow
=======

=====================  ========  ===================================================
Stage                  Elapsed   Result
=====================  ========  ===================================================
Synthesis              1:33      61,009 cells, as in run J1
Floorplan to PDN       1:55
Global placement       10:18     both steps at one thread
Resize, detailed       3:24
placement
Clock tree             4:46      2 wide leaves cut; repair after the tree ended at
                                 -15.6 ps on placement parasitics (J1: +1.7 ps)
Global route, repair   19:39     overflow cleared at the 14th extra pass; -193.7
                                 ps before repair, -18.0 ps after setup repair,
                                 -91.9 ps at the end of the step
Detailed route         59:58     0 violations after 8 passes, 37.0 GB peak
=====================  ========  ===================================================

The tree step cut ``clkbuf_leaf_31`` (70.2 um) and ``clkbuf_leaf_29`` (60.2
um) of the row-buffer tree, other leaves than run J1 cut, so the placement
differs from run J1's. The stage inputs of the two builds have the same
content, but their checkouts lie in different folders, and the synthesised
netlist records source paths. Whether that alone moved the placement was not
checked.

2. Global route
===============

The setup repair at global route stopped 38 ps short of its 20 ps margin
(-18.0 ps, ``u_window.b1_mask1[0][8]``), after 600 iterations and the last
rescue moves. The hold repair found 1,358 endpoints, went round its
iterations several times and inserted one buffer (RSZ-0064). After the
legalisation of both repairs and the incremental route of the nets that
moved, the step ended at -91.9 ps:

.. code-block:: text

   [INFO FLW-0009] Clock clk slack -91.904

The worst path there runs from ``u_ingress.f0_pos[3]``, clocked at 459.8 ps,
through two BUFx10 trees of 71 and 77 loads into ``u_hash.f1_row[0][59]``,
clocked at 376.5 ps. A trial of the same tree and global-route steps on run
J1's placement, in a scratch folder before run K1, clocked that register at
397.4 ps and ended at -30.2 ps (+16.5 ps after its setup repair).

The step was replayed on run K1's tree database in a scratch session (two
threads), with the figure read after each part. Its own route and repair
reproduced the flow's first two figures.

=============================================  =========  =======
Step                                           Setup      Hold
=============================================  =========  =======
Global route                                   -193.7     -9.8
Slew and load repair, legalised and routed     -112.0     -10.0
Setup repair (20 ps margin), same estimate     -18.0      -10.0
Legalised and routed                           -22.3      -10.0
Hold repair (268 buffers), legalised, routed   -22.3      +14.7
Second setup repair, same estimate             +20.8      +14.7
Legalised and routed                           -35.8      +14.7
=============================================  =========  =======

The hold repair cost no setup once the setup repair had been legalised
first. The legalisation and incremental route after a repair moved the
estimate by 4 to 57 ps, and by 74 ps in the flow's own step, with the worst
endpoint moving from the hash's ``f1_row`` registers to the candidate
queue's clock-gate enables. The global-route estimate is therefore not
stable to better than about 50 ps from one incremental route to the next,
so a repair on it cannot promise the routed figure to 20 ps. That is the
next cause to remove. Which nets carry the shift (clock leaves whose routes
change, or data nets beside the moved cells) was not measured.

3. Routed against the estimate
==============================

The routed database, extracted before the ECO stage, read setup -112.9 ps
over 119 endpoints, hold -1.9 ps on two, and 168 pins over the slew limit.
``make correlation`` on copies of run K1's global-route and routed databases
(runs/k1_correlation.txt) compares it with the estimate that ended the
global-route step, against run J1 in the table below (ps, 200 worst routed
endpoints, negative where the routed database loses slack).

=====================================  ===========  ===========
Figure                                 Run J1       Run K1
=====================================  ===========  ===========
WNS, estimate at end of global route   -15.5        -91.9
WNS, routed, before the ECO stage      -88.7        -112.9
WNS, routed less estimate              -73.2        -21.0
Paths, worst difference                -97.2        -85.0
Paths, mean difference                 -48.2        -32.6
Data path, cell delay, mean            -19.0        -3.2
Data path, wire delay, mean            -26.5        -24.0
Launch and capture clock, mean         -4.0         -4.3
Data-net C, routed over estimate       1.09         0.99
Data-net length, routed over guides    1.01         1.02
V2 and V3 vias, routed over guides     2.42, 2.82   2.40, 2.99
=====================================  ===========  ===========

The fitted capacitance removed the capacitance part of the gap: the path
nets' routed capacitance now equals the estimate's (0.99), and the added
cell delay fell from 19.0 to 3.2 ps per endpoint. The worst routed endpoint
lies 21.0 ps below the worst estimated one. The wire delay of wide nets is
left: nets of 16 sinks and more give 21.8 ps per endpoint, with 2.4 times
the estimate's vias and 10% more length. The per-layer fits of run K1's
paths do not repeat run J1's (M3 0.205 and M4 0.190 fF/um routed, against
0.164 and 0.215 on J1's paths), so only the total capacitance is settled;
the layer values were not fitted again.

The twenty worst routed endpoints are all ``u_hash.f1_row`` registers but
one. Their capture clock arrives 36 to 41 ps earlier routed than estimated,
and the launch clock at ``u_ingress.f0_pos`` 27 ps earlier. The paths that
cross one wide net of the hash's position fan-out lose a further 22 to 36
ps of wire delay.


4. ECO stage
============

The ECO stage started from the routed figures above. Its repair met setup
and hold on the routed extraction with the changed nets estimated, and its
routes ended with no marker, with no pin left without an access point, so
the new retry was not exercised:

.. code-block:: text

   eco before: setup slow WNS -112.9 ps TNS -4079.7 ps, hold fast WNS -1.9 ps TNS -2.9 ps
   eco before: failing endpoints setup 119, hold 2; 168 pins over their slew limit
   eco.tcl: 51 nets with loads over 300.0 ps at SS or FF, 50 buffered, 1 left
   eco: 17 router markers after the route (Short M2: 12, Short M6: 1, Lef58SpacingEndOfLine M4: 1, Lef58EolKeepOut M4: 3)
   eco_mend.tcl: 0 router markers left
   eco after: setup slow WNS -86.4 ps TNS -3185.4 ps, hold fast WNS 2.2 ps TNS 0.0 ps
   eco after: failing endpoints setup 122, hold 0; 8 pins over their slew limit
   eco_mend.tcl: 7 nets with loads over 300.0 ps at SS or FF, 4 buffered, 3 left

The repair read +4.1 ps on its own estimate and the routed extraction after
it -86.4 ps, the same kind of loss between an estimate and the routed wires
as at global route. In run H1 the stage ended at -64.6 ps and the
threshold-voltage round recovered 70 ps from there.

The build was stopped in the stage's slew round, while it routed the
neighbours of a marker again (3 h 0 min into the build), to end the working
session. The threshold-voltage round, the final database, sign-off, the
project's own checks and ``make figures`` of run K1 were not run.

5. What it decided
==================

* The fitted capacitance holds: the routed capacitance of the worst paths'
  nets equals the estimate's, and the routed WNS lies 21.0 ps from the
  estimated one. It stays in the flow.
* The estimate at global route is not stable from one incremental route to
  the next (4 to 74 ps), and the repair's figure does not survive the step's
  own legalisation. The next change must find the nets that move and keep
  their routes, or repair once more on the final route, judged at global
  route before any detailed route.
* The vias of nets with 16 sinks and more are still outside the estimate.
* Run K1 is no release candidate: at -86.4 ps after the ECO stage's routes it
  needs more than the threshold-voltage round gave in any earlier run.

