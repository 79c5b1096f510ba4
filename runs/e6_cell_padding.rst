.. ===========================================================================
.. e6_cell_padding.rst : one site of cell padding, judged at global route
.. ===========================================================================

================================================
Run E6: one site of cell padding at global route
================================================

Run E6 asked whether cell padding would ease pin access, since M2
end-of-line keep-outs were 1,446 of the 4,346 router violations of run F1.
It placed the design of run E5 (commit 32543f8) again with one site of
padding on each side of every cell, in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1), at 6 threads, in a scratch
copy of the flow. The run was judged at global route and stopped there.

1. Padding against the fixed port flops
=======================================

The first two tries stopped in detailed placement on the padding check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (274).
   [ERROR DPL-0033] detailed placement checks failed.

All 274 cells were port flops (269 of the byte buffer, 5 of the register
port). The detailed placer reserves no padding around a FIRM cell, so the
movable cells were legalised against them. The scratch flow set the port
flops' own padding to zero before each legalisation (with
``set_placement_padding -instances``, by the timer's plain names, since
``get_cells`` reads the brackets of those names as a pattern), and placement
then passed.

2. Results
==========

The figures against run E5, which has no padding, are listed below.

=============================================  ================  ================
Figure                                         Run E5            Run E6
=============================================  ================  ================
Placed setup WNS / TNS (ps)                    -38.0 / -449      -68.0 / -2,603
Setup / hold after the tree (ps)               -16.0 / +10.4     -1.9 / +7.4
Extra passes to clear the overflow             10                15
Global-route wire length (um)                  853,176           959,388
M2 usage at global route                       34.8%             40.3%
Setup / hold before repair at global route     -171.2 / -46.0    -347.0 / -97.9
Setup TNS before repair at global route (ps)   -42,490           -89,651
=============================================  ================  ================

Padding spread the cells over the free area, which lengthened the wires by
12% and doubled the setup loss at global route. M2 carried more, not less,
so padding is not used. The routing lever that remains is the router itself
on run E5's database.

Not run: the repair at global route (stopped after its 600 s setup step),
detailed routing and sign-off.
