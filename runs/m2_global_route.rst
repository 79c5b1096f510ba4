.. ===========================================================================
.. m2_global_route.rst : build of main stopped at global route
.. ===========================================================================

======================================================
Run M2: build of 5bc0664, stopped at global route
======================================================

Run M2 cloned commit 5bc0664 into a fresh folder with an empty build folder
and ran ``make gds``, on the host of run M1 with the same thread counts. Its
stage inputs are those of run M1 (the RTL of commit fa0c375 and the flow of
commit f31cbb7). The run was made to measure the match latency on a netlist of
the layout, counted from the completing beat, and to repeat run M1. It stopped
in global route, so nothing after the tree step was built and the run has no
sign-off.

1. Global route
===============

Synthesis gave 60,966 cells, as in run M1, and the tree step's own report
ended at -14.6 ps of setup (TNS -71.6 ps) on placement parasitics, after
3,000 hold buffers. The first global route of the step, before any repair,
did not clear its overflow in 30 extra passes:

.. code-block:: text

   M4              778513        268469           34.48%             1 /  0 /  1
   M6              871272        270918           31.09%             1 /  0 /  3
   Total          4861789       1311572           26.98%             2 /  0 /  4
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: global_route.tcl, 121 GRT-0116

The congestion reports of the step list about 980 overflowing places at the
5th extra pass, 136 at the 10th, 12 at the 20th and 4 at both the 25th and the
30th. The last one is a horizontal gcell at (67.26, 162.45) um, by the north
edge over the row table, whose nets include ``f3_row_positions[7]`` and
``[14]``. Run M1 cleared the same step at its 21st extra pass, and runs J1
and K1 at their 11th and 14th.

2. Global placement
===================

The placement that global route started from is not run M1's. Global
placement (``3_3_place_gp``, at one thread) wrote a different database in
each of six runs of the same inputs in this session, while every stage before
it wrote the same one (the ORFS log's checksum of ``3_2_place_iop.odb`` begins
``da6b895d`` in run M2 and in CI's clone; the other four started from copies
of run M2's):

=========================================================  ==========  ==========  ======  ============
Run of the step                                            Residual    Checksum    Passes  Final HPWL
=========================================================  ==========  ==========  ======  ============
Run M2                                                     0.00082943  f26be7fb    667     521,108,733
CI clone of commit b56baab (same stage inputs)             0.00106166  acee1339    1,294   523,479,936
Copy of run M2's build, second folder                      0.00711566  17b7279d    906     520,706,820
Copy of run M2's build, third folder, cleared environment  0.00099164  ef11327d    986     523,590,996
Second folder again, ``OMP_NUM_THREADS=1``                 0.00089208  eae90b9a    907     524,104,622
Third folder again, ``OMP_NUM_THREADS=1``                  0.00077231  43f860b1    993     522,863,111
=========================================================  ==========  ==========  ======  ============

The residual is that of the first conjugate-gradient step of the initial
placement, where the logs already part; passes and HPWL are those of the
last Nesterov report. The log reads ``Using 1 thread(s)`` in every run.
The step is therefore not repeatable on this host at one thread, also in
one folder and with ``OMP_NUM_THREADS`` set to 1, although run F3 found two
of its runs byte-identical. No build repeats an earlier one from global
placement on, and the global-route margin, which narrowed from 11 extra
passes (run J1) to 21 (run M1), is now spent by the spread between
placements.

3. Netlist latency
==================

``make netlist-latency`` ran on run M2's placed database with the bench of
commit 866c9c8, which counts the match latency from the completing beat:

.. code-block:: text

   match latency from the completing beat: worst 135 cycles over 244 matches, limit 16
   match latency from the beat of byte x+16: worst 16 cycles
   bank latency: 3 to 3 cycles, limit 4, spread 0, limit 0
   NETLIST_LATENCY FAIL

The bank figures and the count from the beat of byte x+16 equal those of the
earlier final netlists, and the 395 records and 1,497 literal beats matched
the reference model. The check fails on the match latency.

4. Not done
===========

The overflow was not worked on, and neither the floorplan nor the router's
settings changed after this run. No stage after global route ran, so the
run has no routed figures, sign-off or own checks on a final database.
