.. ===========================================================================
.. e9_port_taps.rst : port registers moved to taps by arrival, at global route
.. ===========================================================================

===============================================================
Run E9: port registers moved to earlier taps, at global route
===============================================================

Run E9 took run E5's placement and built the clock tree and global route
again, in a scratch copy of the flow at 4 threads, with one change to
flow/cts.tcl over commit 4ca14e9 (run E7's scripts). It was judged at global
route and not routed. Its cts.tcl change is not in the flow; it is kept as
runs/e9_port_taps.patch, a diff against flow/cts.tcl of commit 4ca14e9.

The question was the port-register skew that sign-off's clocks check measures
(limit 50 ps from the mean clock arrival, at every corner). In run E5, routed
and extracted, ``u_ingress.slot_open[14]`` stood 98.9 ps after the mean at SS,
and 27 of 2,543 port registers were over 50 ps. The stage report of run E7 at
global route (flow/report_stage.tcl, port-register section, run by hand on
E7's database) put 21 port registers more than 50 ps after the mean at the
slow corner, all in the ingress at the west pins (``slot_open``,
``write_beat``, ``in_tready``), the latest at +67.5 ps; at the fast corner
none was over 50 ps.

1. Cause
========

The tree's root stands at the die's centre (x = 143 um), and the ingress
registers at the west edge (x = 2 to 10 um) hang on leaves 140 um away. A
trace of ``in_tready`` at E7's global route gave six BUFx12 levels, each
40 to 55 ps at SS with its wire, and a leaf buffer 28 um from the register:
arrival 431 ps against a mean of 377 ps.

2. Change
=========

After the macro taps, cts.tcl finds the port registers that arrive more than
20 ps after the mean at the slow corner (placement parasitics), groups them
by leaf, and for each group tries six taps: the leaf's parent, grandparent
and great-grandparent net, each driving a new buffer at the group's centroid
directly or through a second buffer at the net's nearest pin. Each trial is
measured, and the best is kept if it beats the leaf:

.. code-block:: text

   Port registers: 2534, mean slow arrival 346.8 ps, 21 later than 20 ps after it, on 3 leaves
   Port tap: 10 registers of clknet_leaf_63_clk_regs on clknet_3_0_0_clk_regs through a second buffer, -1.2 ps after the mean (leaf +23.9)
   Port tap: 1 registers of clknet_leaf_2_clk_regs on clknet_3_0_0_clk_regs through a second buffer, -5.2 ps after the mean (leaf +22.6)
   Port tap: 10 registers of clknet_leaf_280_clk_regs on clknet_3_4_0_clk_regs through a second buffer, -17.7 ps after the mean (leaf +26.4)
   Port registers after: mean slow arrival 347.0 ps, latest +20.2 ps after it

3. Results
==========

=============================================  ================  ================
Figure                                         Run E7            Run E9
=============================================  ================  ================
Setup / hold after the tree (ps)               +0.5 / +7.5       +2.4 / +8.5
Extra passes to clear the overflow             13                16
Global-route wire length (um)                  864,460           879,044
Setup / hold before repair at global route     -172.2 / -53.7    -179.2 / -45.3
Setup after repair at global route (ps)        -23.8             -58.7
Failing setup / hold endpoints                 4 / 1             75 / 2
Hold after repair at global route (ps)         -1.0              -3.8
Port registers over 50 ps, slow corner         21                1
Latest port register after the mean, slow      +67.5             +58.2
Port registers over 30 ps, slow corner         22                61
Latest port register after the mean, fast      +48.4             +41.5
Standard cells after global route              69,204            69,211
=============================================  ================  ================

The one register left over 50 ps is ``u_ingress.slot_open[14]`` (+58.2 ps),
which was not in a group: at the tree step, with placement parasitics, it
stood less than 20 ps after the mean. The estimate at the tree step puts
these west-edge registers 35 to 40 ps earlier than global route does, so the
20 ps threshold there leaves registers that global route puts over 50 ps.
Setup after repair got worse, on the hash's ``f1_row[0]`` registers
(-58.7 ps), and global route needed three more extra passes.

4. Verdict
==========

The taps work as measured at the tree step, but that measurement is
optimistic for the west edge by about as much as the margin. Not kept. The
next attempt is to choose the taps where arrivals are realistic: after global
routing, inside the stage's incremental window, with the global-route
parasitics, or at the tree step with a threshold and target that allow for
the 35 to 40 ps.

The same run also confirmed that the flow's own rebuild of run E7's tree and
global route at 8 threads (main's build of commit 4ca14e9) gives the same
global route as E7 at 2 threads: 864,460 um after 13 extra passes, and
-172.18 ps before repair.

Not checked: detailed routing, sign-off, and the congestion map.
