.. ===========================================================================
.. p2_trial_placement.rst : placement after the hash split
.. ===========================================================================

==================================
Run P2: placement after hash split
==================================

Run P1's only failing path group, F0 into F1, was fixed by moving the second
carry-save level of the hash into F1 (commit ce1c805). The same flow then ran
again from synthesis, 4 threads, both corners loaded.

.. code-block:: text

   tns max -1107.44
   wns max -76.68
   hold violation count 1

F0 into F1 no longer failed. Two other groups did.

.. code-block:: text

   1    -76.7 in_tvalid -> u_ingress.in_tready
   8    -39.5 in_tvalid -> u_ingress.g_slot[*].u_gate.u_cell
   3    -38.4 in_tvalid -> u_ingress.write_beat[*]
  38    -18.9 scan_en -> u_tag_filter.hit_pos[*][*]
   ...

The ``in_tvalid`` path left the pin at 550 ps and reached the ready flop after
seven gates, because synthesis had folded the buffer-fill compare behind the
handshake, and the flop sat 200 um east of its pin. The ``scan_en`` paths are
the scan-enable pins of the flops, which the flow timed at the functional period
because its scan-swap hook removed the case analysis on ``scan_en``. Sign-off
times them only in mode ``shift`` at 10 ns.

Fixes (commits 058fd2d and 18e1169): the ready flop and the slot clock-gate
enables now take registered values computed a cycle ahead, and ``in_tvalid``
only selects between them; the flow keeps ``scan_en`` at 0 as the functional
mode does. Run P3 is the first one with both.
