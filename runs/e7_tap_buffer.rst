.. ===========================================================================
.. e7_tap_buffer.rst : a second buffer at each moved macro tap
.. ===========================================================================

===============================================
Run E7: a second buffer at each moved macro tap
===============================================

Run E7 took run E5's placement and built the clock tree and global route
again with flow/cts.tcl of commit 6c4b8c9, at 2 threads beside run E5's
detailed route, in a scratch copy of the flow. In run E5 the moved macro
buffers stood on the tree's own nets, three quarters of the way to their
macros, and ``clknet_2_0_0_clk_regs`` carried their long wires: its branch
arrived 128 ps after the capture flop of the worst path at global route.

1. Change
=========

From the third round of the tap search, a buffer at the tap drives the moved
macro buffer, so that the tree's net carries one buffer input and no long
wire. The search counts both buffers in its prediction, which came out 13 to
35 ps pessimistic, so it tries fewer moves than it could.

.. code-block:: text

   Macro clock after: u_row_table.g_macro\[2\].u_rf.u_macro target 170.8 ps, arrival 167.3 ps (-3.6), tap on clknet_1_0_0_clk_regs through a second buffer
   Macro clock after: u_window.g_bank\[5\].u_bank.u_macro target 189.5 ps, arrival 264.3 ps (+74.8), tap on clknet_5_18_0_clk_regs

2. Results
==========

The figures against run E5 are listed below. Both runs start from the same
placement.

=============================================  ================  ================
Figure                                         Run E5            Run E7
=============================================  ================  ================
Row-table macros against their targets (ps)    -8.2 to +14.7     -20.4 to +14.3
Banks against their targets (ps)               -22.9 to +82.2    -33.9 to +74.8
Setup / hold after the tree (ps)               -16.0 / +10.4     +0.5 / +7.5
Extra passes to clear the overflow             10                13
Global-route wire length (um)                  853,176           864,460
Setup / hold before repair at global route     -171.2 / -46.0    -172.2 / -53.7
Setup TNS before repair at global route (ps)   -42,490           -34,523
Setup repair at global route (threads)         283 s (8)         634 s (2)
Hold repair at global route (threads)          846 s (8)         963 s (2)
Setup after global route (ps)                  -111.9            -23.8
Setup TNS after global route (ps)              -1,151.7          -49.4
Failing setup / hold endpoints                 35 / 0            4 / 1
Hold after global route (ps)                   +11.4             -1.0
Standard cells after global route              69,226            69,204
=============================================  ================  ================

Setup after repair at global route is the best of any run but E3's
(-13.4 ps). The four failing endpoints are in the byte buffer and the hash:

.. code-block:: text

   u_ingress.slot_open[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1309.65 1333.46  -23.81 (VIOLATED)
   u_ingress.write_beat[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL) 1318.49 1337.19  -18.70 (VIOLATED)
   u_hash.f1_row[0][62]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1315.23 1320.78   -5.55 (VIOLATED)
   u_hash.f1_row[0][29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1312.38 1313.76   -1.38 (VIOLATED)
   u_tag_filter.hit_pos[0][32]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  269.30  268.33   -0.98 (VIOLATED)

This database meets the condition for detailed routing (no overflow, setup
nearly met), and the ECO stage is meant to take the last 24 ps. It was not
routed in this session, since run E5's route held the machine's memory.

Not checked: detailed routing, sign-off, port-register skew and the
congestion map (the placement is run E5's, whose map is
runs/e5_congestion.png).
