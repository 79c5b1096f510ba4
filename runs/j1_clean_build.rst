.. ===========================================================================
.. j1_clean_build.rst : clean build of 29d8b98 and its correlation study
.. ===========================================================================

======================================================
Run J1: clean build of commit 29d8b98, correlation
======================================================

Run J1 built commit 29d8b98 (release 1.0's flow) with ``make signoff`` from
an empty build folder on a third host of the project's machine kind. Its
routed database, before the ECO stage, was then compared path by path with
the global-route estimate (``make correlation``). The build stopped in the
ECO stage, so it reached neither the final database nor sign-off.

1. Host and tools
=================

===============  ==========================================================
Item             Value
===============  ==========================================================
Processor        AMD EPYC (``lscpu`` names no clock), 15 cores, 47 GiB
Yosys            0.69+post (git sha1 v0.69)
OpenROAD         26Q2 (``openroad -version``)
ORFS             no commit recorded in the installation (no ``.git``)
signoff          1.6d
Threads          synthesis, floorplan, resize, detailed placement, tree and
                 global route 8; global placement 1; detailed route and
                 ECO 14; threshold-voltage round 4
===============  ==========================================================

2. Flow
=======

=====================  ========  ===================================================
Stage                  Elapsed   Result
=====================  ========  ===================================================
Synthesis              1:45      61,009 cells (run H1: 60,989)
Floorplan to PDN       2:03
Global placement       9:40      both steps at one thread
Resize, detailed       3:46
placement
Clock tree             3:58      2 wide leaves cut, 5 leaf buffers added; repair
                                 after the tree ended at +1.7 ps (placement)
Global route, repair   17:36     overflow cleared at the 11th extra pass;
                                 -145.5 ps before repair, -0.2 ps after setup
                                 repair, -15.5 ps after hold repair (424 hold
                                 buffers)
Detailed route         62:08     0 violations after 9 passes (30,212 after the
                                 first), 37.7 GB peak
ECO repair and route   27 min    stopped at DRT-1231
=====================  ========  ===================================================

The synthesised netlist has 20 cells more than run H1's, as on the other host
of the same kind that built commit 29d8b98. The tree step cut other leaves
than in run H1 (``clkbuf_leaf_31`` and ``clkbuf_leaf_30`` of the row-buffer
tree).

The ECO stage read the routed extraction as follows:

.. code-block:: text

   eco before: setup slow WNS -88.7 ps TNS -3335.9 ps, hold fast WNS 2.4 ps TNS 0.0 ps
   eco before: failing endpoints setup 150, hold 0; 293 pins over their slew limit

Its detailed route then stopped three times on scan-enable pins without an
access point. The first attempt named two pins, and the retry rerouted the
nets around the first only:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue.g_entry\[12\].entry_q\[39\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_window.b3_lane_lines\[474\]$_DFF_P_/SE does not have access point
   eco: u_queue.g_entry\[12\].entry_q\[39\]$_DFF_P_ has a pin without access point; 42 nets around it to route again (40 wires removed)
   [ERROR DRT-1231] Pin u_window.b3_lane_lines\[474\]$_DFF_P_/SE does not have access point
   eco: u_window.b3_lane_lines\[474\]$_DFF_P_ has a pin without access point; 22 nets around it to route again (22 wires removed)
   [ERROR DRT-1231] Pin u_window.b2_select0\[0\]\[4\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.b4_bytes\[95\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 350 DRT-1231

Commit 6360de7 makes each retry reroute the nets around every pin that the
router names, up to four times, in both ECO sessions.

3. Correlation
==============

``make correlation`` timed the 200 worst setup endpoints of the routed
database at the slow corner on its extraction, then the same paths, pin by
pin, on the global-route database with the estimate from its stored guides.
That estimate reproduces the flow's own figure (-15.4 ps), and the routed
side reproduces the ECO stage's (-88.7 ps). The full report is
runs/j1_correlation.txt. The split of the slack difference is listed below,
in ps, with negative values where the routed database loses slack.

=============================  ======  ================  ======
Part                           Mean    Worst 20, mean    Share
=============================  ======  ================  ======
Data path, cell delay          -19.0   -30.5             39%
Data path, wire delay          -26.5   -35.1             55%
Launch clock                   +18.2   +21.1             -37%
Input port arrival             +3.2    0.0               -7%
Capture clock                  -22.2   -21.6             46%
CRPR and setup time            -1.9                      4%
Total                          -48.2   -68.4             100%
=============================  ======  ================  ======

The worst endpoint lost 97.2 ps (``u_window.b3_lane_lines[108]``, +8.4 ps
estimated, -88.7 ps routed). The clock parts cancel to about 4 ps, because
the routed tree is faster at launch and at capture alike. The loss lies in
the data path, and the wire of the 836 data nets on those paths explains it
as follows.

* Length is not the cause. The routed wire is 15,638 um against 15,409 um of
  guides (1.01), with M2 to M7 each within 16%.
* Capacitance per um is. Fitted over the path nets, the routed extraction
  gives M3 0.164, M4 0.215, M6 0.233 and M7 0.181 fF/um, against the
  platform's 0.154, 0.189, 0.176 and 0.147. The same fit on the estimate
  recovers the platform's values within 4% on these layers, so the fit can
  be trusted there. M2's fit is not reliable (0.252 on the estimate against
  0.185), and M5's routed value lies 4% below the platform's.
* The router's vias come to 2.42 times the global route's on V2, 2.82 on V3
  and 1.85 on V4, most of them on nets of 16 sinks and more. Those 42 nets
  give 17.3 ps of the 26.5 ps of added wire delay per endpoint.
* Resistance per um is lower routed than estimated (6% in total), so it is
  not the cause.
* The added cell delay follows slower input slews (15.2 ps per endpoint)
  more than larger loads (5.2 ps).

The twenty worst endpoints are the line registers of the window
(``b3_lane_lines``, ``b1_cur_lines``, ``bank_wdata``) and the hash's
``f1_row`` registers, as in run H1.

4. Named paths
==============

The paths named from earlier runs were read on the same two databases with
scripts/report_endpoints.tcl. Slack is listed below, in ps, at SS.

=======================================================  ========  ======
Endpoint                                                 Estimate  Routed
=======================================================  ========  ======
``u_ingress.slot_open[14]`` (from ``in_tvalid``)         +18.6     +14.8
``u_window.b1_mask1[0][2]``                              +8.7      +33.2
``u_hash.f1_row[0][83]``                                 +17.7     -14.0
``u_window.g_bank[*].u_bank.u_macro/addr_in[*]``, worst  +1.0      -17.8
=======================================================  ========  ======

None of them needs more than the flow gives: each moves by the same
mechanism as the worst 200, and ``u_ingress.slot_open[14]`` starts at a port
whose budget is fixed. No RTL change followed.

5. What it decided
==================

* The global-route estimate undercounts the capacitance of the upper layers,
  where this block's long nets run over the macros and through the return
  strip. Commit 5222185 gives the tree step, global route and the stage
  reports the fitted capacitance of M3, M4, M6 and M7, and the placement wire
  model 1.09 times its capacitance, the ratio of routed to estimated net
  capacitance on the paths (flow/wire_rc.tcl).
* The vias that the router adds on wide nets are not in the estimate, and no
  layer value can stand for them. The repair at global route now keeps a
  setup margin of 20 ps for them.
* The ECO stage's retry after DRT-1231 now mends every named pin (commit
  6360de7).
* Not run: the ECO stage's end, the final database and sign-off of J1.
