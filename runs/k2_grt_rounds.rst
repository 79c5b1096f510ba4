.. ===========================================================================
.. k2_grt_rounds.rst : global-route trial with setup rounds
.. ===========================================================================

=====================================================
Run K2: setup rounds at global route, trial
=====================================================

Run K2 built commit eaa26ee from a clean clone to the tree step (8 threads),
then ran the global-route step alone in a scratch folder with the setup
rounds that commit f31cbb7 adds to flow/global_route.tcl. A scratch hook
wrote the worst 400 setup endpoints after every part of the step, each with
its launch clock, data path and capture clock, and every register's clock
arrival. Neither the hook nor the scratch folder is part of the repository.
The run stopped after global route.

1. Cause
========

Run K1's repair at global route had reached -18.0 ps, and the step still
ended at -91.9 ps. Run K2 showed where that goes. The tree step ended at
-5.0 ps on placement parasitics. The figures along the step are below.

=============================================  ==========  ==========  =========
Part of the step                               Setup WNS   Hold WNS    Cells
=============================================  ==========  ==========  =========
Global route                                   -218.1      -35.8       74,301
Slew and load repair, legalised and routed     -146.0      -35.8       74,484
Setup repair (20 ps margin, 306 s)             -5.2        -35.8       74,538
Hold repair (957 endpoints, 379 s)             -5.2        -7.9        75,453
Legalised and routed (round 1)                 -108.9      -7.9        75,453
Second setup repair (62 s)                     +20.3       -7.9        75,462
Legalised and routed (round 2), end of step    +6.5        -7.9        75,462
=============================================  ==========  ==========  =========

Between the hold repair and the first round's estimate, 355 of the 400
worst endpoints are common. Their slack fell by 19.7 ps on average, all of
it in the data path (launch clock +0.2 ps, capture clock 0.0 ps). The
worst of them are ``u_hash.f1_row`` registers, each of which lost 117 to 133
ps of data delay with its clocks unchanged:

.. code-block:: text

   u_hash.f1_row[0][16]$_DFF_P_/D    24.6 ->  -108.9  launch  +2.3 data +131.2 capture  +0.0
   u_hash.f1_row[0][120]$_DFF_P_/D   28.0 ->  -107.0  launch  +2.3 data +132.7 capture  +0.0

After the second repair the same step moved the f1_row paths by 22 ps
only. The clock tree was hardly disturbed: of 7,979 register clock pins, 83
moved by more than 1 ps in the first round's legalisation and route, and
none by more than 9.0 ps (mean 0.04 ps). The hash's paths start at the byte
buffer's slot flops and the position's fan-out trees at the west edge. Where
the 915 hold buffers were placed, and which nets moved, was not measured.

2. Fix
======

The step now ends in up to three setup rounds on the final routes (commit
f31cbb7): route the moved nets, estimate, and while setup fails, repair
again and legalise. The flow's power-recovery call is the one step between
the last legalisation and the last incremental route, so the rounds run
there, and power recovery is not run. Run K2 ended the step at +6.5 ps
against K1's -91.9 ps, in 25 min 44 s.

3. Not checked
==============

Run K2 was not routed in detail, so how the routed setup compares with its
+6.5 ps estimate is left to the next clean build (run M1). Hold at the end of
the step was -7.9 ps on scan-in pins, where the hold repair stopped
(RSZ-0064). The clock arrivals of the registers spread from 367 to 534 ps at
SS (median 442 ps), which the repair works around and the tree step does not
reduce.
