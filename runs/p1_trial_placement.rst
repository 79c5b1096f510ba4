.. ===========================================================================
.. p1_trial_placement.rst : first placement at two lanes
.. ===========================================================================

==============================
Run P1: trial placement
==============================

The two-lane netlist of run T1 went through the project's floorplan, macro
placement, pin placement, power grid and scan-flop swap, then timing-driven
global placement, resizing and detailed placement, with both corners loaded
(ORFS, 4 threads, commit 85f4b6a).

The floorplan step sized the core from the synthesised area.

.. code-block:: text

   Floorplan: cells 6998.7 um2, macros 14606.6 um2, core 258.17 x 160.92 um, utilization 52.00%

After detailed placement the design area was 22,405 um2 (54%), and the slow
corner gave the following figures, with no hold violation at the fast corner.

.. code-block:: text

   tns max -982.83
   wns max -41.26
   hold violation count 0

All 58 failing endpoints were on one path group.

.. code-block:: text

   58    -41.3 u_ingress.f0_pos[*] -> u_hash.f1_row[*][*]

The path starts at the F0 walker's position register, whose bits select the
two beats and the byte lane of the hash bytes (fanout of 51, 75 and 43 through
three buffer levels, 303 ps), and ends after two carry-save levels of the
constant multiply. Every other stage met timing at placement: the row table
into the tag filter with 89 ps, the tag filter into the window's request
register with 45 ps, the window's own stages with 82 ps, the emitter with 95 ps,
and F1 (the rest of the multiply and the final add) with 216 ps.

Fix: F0 keeps one carry-save level and registers eight rows, and F1 takes the
second level (commit of this record's successor, run P2). The bank read path
and the return strip met timing at this stage and showed no crowding in the
placement map. The clock is ideal here, so skew and the tree come later.
