.. ===========================================================================
.. p3_ci_placement.rst : placement from a clean checkout
.. ===========================================================================

=======================================
Run P3: placement from a clean checkout
=======================================

``bash .ci/run`` ran on a fresh clone of commit e6f5485, with an empty HOME and
without the locked limits beside it, so the lock check was not applicable. It
passed: the function checks
(design, bench, coverage, mutants), the flow through global placement, both
modes' placed checks, the floorplan check and the early sign-off run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 241 s
   check_placed: constraints of constraints/sandperch_mf_func.sdc, macros and supplies pass
   check_placed: constraints of constraints/sandperch_mf_shift.sdc, macros and supplies pass
   Utilization 52.00% (target 52%, core 257.47 x 160.92 um)
   check_floorplan: floorplan and scan targets met
   PASS  sdc          20 of 20 items passed, 278 s
   exit 0

The run took 53 minutes while two other flows ran on the machine; timing-driven
global placement alone took 1,362 s. ``make place`` then continued the same
database through resizing and detailed placement (8 threads).

.. code-block:: text

   global place:   tns max -2961.25   wns max -75.70
   detailed place: tns max -4964.96   wns max -72.79   hold violation count 0
   Design area 22358 um^2 54% utilization.

The failing endpoints fall into a few groups at detailed placement.

.. code-block:: text

   3    -72.8 u_queue.head_valid -> u_emitter.seq_used[*]
   9    -68.1 u_queue.head_valid -> u_emitter.start_age[*][*]
  84    -64.8 u_ingress.f0_pos[*] -> u_hash.f1_row[*][*]
   1    -59.9 u_queue.head_valid -> u_emitter.credit_ok
  68    -51.4 u_window.writer_line[*] -> u_window.g_bank[*].u_bank.u_macro/wd_in[*]
  13    -42.4 u_queue.head_valid -> u_window.b1_pos[*]
  15    -30.8 in_tvalid -> u_ingress.slot_open[*]

Diagnosis:

* The issue decision at B0 is deep (queue head or bypass, then the lookahead
  test on that position) and fans out across the die. The queue sits near the
  row table in the west half and the emitter's credit counters and
  repeat-offset ages at the east edge, about 200 um away.
* The writer's line data goes from the Lw register through the byte-buffer line
  mux in the west to the bank write-data pins in the south, with no register.
* F0 into F1 failed again (it met in run P2): the byte buffer sits at the west
  edge and the hash next to the row table, so the hash bytes cross about
  100 um. The walker position's fanout into the byte mux is the rest.
* ``in_tvalid`` into the slot enables is 31 ps short: the slot flops sit
  away from the west pins.

The placement is 73 ps short of the 5% aim at this commit (run P1, on an
earlier netlist, was 41 ps short). The fixes go into the RTL: the issue
decision's consumers kept local (credits counted at the issue side, releases
sent back registered), the writer data registered near the banks, and the
byte buffer's hash read moved into a register stage of its own within F0.
