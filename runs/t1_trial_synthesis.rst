.. ===========================================================================
.. t1_trial_synthesis.rst : trial synthesis and lane count
.. ===========================================================================

===================================
Run T1: trial synthesis and sizing
===================================

The full RTL was synthesised flat at the slow corner (ORFS, Yosys with the
slang front end, LVT, RVT and SLVT cells) with ``LANES`` at 4, 3 and 2, from
the RTL of commit 85f4b6a (the lane count passed as a top parameter). The
hand-off sheet plans about 50,000 cells and accepts 2 to 6 lanes after trial
synthesis.

The synthesis statistics gave these lines (cells include the 20 macros).

.. code-block:: text

   LANES=4   76658 2.34E+04 cells   Chip area for module '\sandperch_mf': 23444.737200   9386 DFFHQNx1_ASAP7_75t_L
   LANES=3   67658 2.24E+04 cells   Chip area for module '\sandperch_mf': 22386.812400   8573 DFFHQNx1_ASAP7_75t_L
   LANES=2   58350 2.13E+04 cells   Chip area for module '\sandperch_mf': 21318.156720   7760 DFFHQNx1_ASAP7_75t_L

Each lane costs about 9,100 cells, mostly the two 128-bit lines of the return
crossbar and the byte-buffer read ports that feed them. The front half, byte
buffer and emitter take about 40,000 cells at any lane count. Two lanes come
nearest the planned 50,000, so ``LANES`` is 2: the repeat lane and one hit
lane. Throughput does not depend on the lane count. Compression falls, since
each position now verifies only its newest hit.

The standard-cell area at two lanes is 6,712 um2, against the plan's estimate
of 10,000 um2, so the core at 52% utilization is smaller than the plan's
275 x 172 um (run P1).
