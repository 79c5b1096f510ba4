.. ===========================================================================
.. p4_placement.rst : placement after the issue-stage change
.. ===========================================================================

==============================================
Run P4: placement after the issue-stage change
==============================================

The issue-stage change of commit 194a76b answered run P3's path groups: the
lookahead test runs on the queue head and the bypass entry side by side, the
output credits are counted beside the issue logic, the repeat-offset starts are
kept by position, and the bank write data comes from a register. ``bash
.ci/run`` passed on a fresh clone of that commit (empty HOME, no locked limits
beside it), and ``make place`` continued the same database (8 threads).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 235 s
   check_floorplan: floorplan and scan targets met
   PASS  sdc          20 of 20 items passed, 261 s
   exit 0

   synthesis:      60780 cells
   global place:   tns max -822.19   wns max -19.48
   detailed place: tns max -633.30   wns max -19.68   hold violation count 66
   Design area 22594 um^2 54% utilization.

One path group fails at detailed placement, the head-pointer update in F2.

.. code-block:: text

  50    -19.7 u_hash.f2_row[*] -> u_row_table.g_head[*].head_q[*][*]

Every group of run P3 meets: the issue decision, the credits, the repeat-offset
starts, the bank write data and F0 into F1. The setup miss of 19.7 ps is 2% of
the period, inside the 5% aim for placement. The 66 hold violations at the fast
corner are left to the repair after the clock tree, as the flow intends. The
head-pointer path is the row's 256:1 read, increment and write of one cycle
(specification 4.1), with the row register fanning out to 1,024 flops.

The SLVT share of the standard cells on this database, counted by
scripts/check_slvt.tcl without taps and fillers, is within its limit. The
script was seen to fail with a limit of 2%.

.. code-block:: text

   SLVT share 6.43% (3772 of 58684 cells), limit 32.0%
