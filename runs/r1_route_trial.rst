.. ===========================================================================
.. r1_route_trial.rst : clock tree and global route, stopped
.. ===========================================================================

=============================================
Run R1: clock tree and global route, stopped
=============================================

The first pass beyond placement ran the netlist of run P3 (its placement came
out identical, WNS -72.8 ps) through the clock tree and global route with the
hooks in flow/config_backend.mk and flow/backend.mk (6 threads). It was
stopped during timing repair at global route, because repair was not
converging, so no detailed route, GDS or sign-off run exists yet.

The stage reports gave these figures (setup at the slow corner, hold at the
fast corner).

.. code-block:: text

   cts:  setup slow: WNS -195.1 ps, TNS -3721.6 ps
         hold fast:  WNS 8.3 ps, TNS 0.0 ps
         failing endpoints, either corner: setup 62, hold 0
         65,174 cells, 8,335 um2, 7,247 hold buffers
   grt:  overflow 0 after 17 extra iterations
         WNS -369.8 ps before repair, -340.6 ps when stopped, 2,406 failing endpoints

Diagnosis:

* The 16 byte-buffer clock gates sit on the shallow branch of the tree next to
  the macros and are clocked at 172 to 213 ps, against 361 ps on average for
  the registers. Their enables come from ``in_tvalid`` (550 ps budget) and the
  gate's setup is 85 ps, so about 110 ps are left for the logic and the wire.
* ``scan_en`` reaches global route as one net with 7,880 pins: its case
  analysis hides it from repair, and no maximum fanout is set. Sign-off's slew
  and fanout checks would fail on it too.
* Global routing needed 17 extra passes. The overflow was horizontal, on the
  bank read-data wires at the channel mouths and in the 16 um return strip.
* 783 buffers were added at global route for slew on long nets.

Next: buffer ``scan_en`` after stitching, place the clock gates with the
registers they drive (or build their branch to the registers' latency), widen
the return strip or lower the layer adjustments there, and repeat from the
clock tree on the placement of run P4. The last edit of flow/cts.tcl (direct
``repair_timing`` calls in place of the flow's wrapper) was not run.
