.. ===========================================================================
.. e8_eco_stage.rst : the ECO stage on run E5's routed database
.. ===========================================================================

=================================================
Run E8: the ECO stage on run E5's routed database
=================================================

Run E8 ran the ECO stage (flow/eco_extract.tcl, then flow/eco.tcl, as
flow/backend.mk runs them, at 14 threads) on run E5's routed and filled
database (5_3_fillcell.odb of commit 32543f8), in a scratch variant of the
build (``e5eco``). It is the stage's first run to a routed result. Before it,
three short runs on the same database found why the stage's detailed route
had failed in run E5.

1. The failure in run E5
========================

In run E5 the ECO round repaired setup from -135.3 ps to +1.0 ps (estimated),
destroyed the wires of the 1,233 nets whose pins changed or moved, and then
the detailed router's first pass counted 1,236,997 violations at 30% of its
workers and 1,971,438 at 60%. It was stopped. A second try, with the guides of
every net that kept its wires cleared, gave 1,237,123 at 30%.

Three short runs (scratch scripts, 5 to 8 threads, each stopped in the first
pass) loaded the same database, removed the fillers, destroyed the wires of
four two-pin nets, routed globally, cleared the guides of the wired nets and
ran the detailed router:

=====  ==========================================  ===============================
Run    Difference                                  Violations at 30% of pass 0
=====  ==========================================  ===============================
a      pin_access before the global route          146
b      no pin_access                               146
c      extract_parasitics before the rest, as      1,286,052
       the ECO round did to time the database
=====  ==========================================  ===============================

OpenRCX reorders each net's wire in the database as it extracts, and the
router, in the same session, then misreads every wire. The ECO round now
reads an extraction made in a session of its own (flow/eco_extract.tcl), and
writes the mended database before it extracts it again for its closing
report. Commit 1eb1d49.

2. The round
============

.. code-block:: text

   eco.tcl before: setup slow WNS -135.3 ps TNS -5192.2 ps, hold fast WNS -0.9 ps TNS -1.2 ps
   eco.tcl before: failing endpoints setup 148, hold 2
   eco.tcl: 193 pins over their slew limit
   [INFO RSZ-0032] Inserted 237 hold buffers.
   eco.tcl: 67740 cells held in place, 1233 nets to route again
   eco.tcl: 1233 nets with guides to route, 69882 nets keep their wires

Track assignment laid 10,153 vertical and 7,697 horizontal track wires (340,382
and 248,171 with every guide kept). The first pass took 28 min 35 s at 14
threads and 35.9 GB, and left 7,260 violations, mostly shorts and end-of-line
keep-outs on M2 to M4 around the new and moved cells:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    256      0    181      0     72      0     42      0
   EOL                  0     90      0    112      0    120      0     31      0     35      0      1
   Metal Spacing      155    372      0    198      0    114      0     38      0     32      0      1
   Recheck              0    209      0    126      0    136      0     84      0     32      0      3
   Short                0    815     56    686      7    678     17    263     18    361      3     16
   eolKeepOut           0    648      0    437      0    539      0    141      0    132      0      3

The passes that followed:

=====  ===========  ==========  ======================================
Pass   Violations   Time        Left on M1 and M2 (metal spacing)
=====  ===========  ==========  ======================================
0      7,260        28 min 35   155 and 372
1      874          27 min 35   -
2      654          13 min 26   -
3      443          12 min 24   155 and 255
4      431          8 min 47    155 and 254
5      430          11 min 05   155 and 254
=====  ===========  ==========  ======================================

The count stalled: 409 of the 430 are metal-spacing markers on M1 and M2,
and the 155 on M1, where no signal is routed, stood unchanged from the first
pass. The peak was 39.5 GB. The route was stopped in its seventh pass, at
about 2 h 15 min, so that the machine could serve the next check; no mended
database exists.

The router's own checker (``drt::check_drc``, in three boxes of the die,
since the whole die needed more than 30 GB) was then run on run E5's routed
database as read back, fillers removed and nothing changed. It found 1,052
markers where the router had reported none when it wrote that database,
917 of them on a single net:

.. code-block:: text

   302 Lef58EolKeepOut M2     69 Metal Spacing M2     53 Corner Spacing M3
   284 Lef58EolKeepOut M3     61 Metal Spacing M3     34 Lef58SpacingEndOfLine M3
    53 Lef58EolKeepOut M5     49 Lef58EolKeepOut M4    6 Metal Spacing M1
   (and 141 more of smaller kinds)

So the end-of-line keep-outs of the first pass (648, 437 and 539 on M2 to M4)
were mostly there before the round, and the later passes mended them. The
155 metal-spacing markers on M1 were not: over the whole die the database
read back holds 6.

A second scratch run stopped the round after its repair and legalisation,
with the changed nets' wires destroyed and nothing routed, and ran the same
checker: 1,012 markers, again 6 on M1. So the legalised cells themselves
break no M1 spacing. The 155 markers on M1 came with the router's new wires
to the changed nets, and the router could not mend them; the 254 on M2 are
not yet traced.

3. What the round changed
=========================

* The ECO stage now routes only the changed nets, as intended: 1,233 nets
  with guides, 69,882 kept.
* Its first pass costs as much as a full pass (28 minutes at 14 threads),
  since every worker still loads its region.
* The stage's passes are bounded at 20 (flow/eco.tcl), so that a stalled
  route ends in bounded time.

4. Open
=======

* The 155 metal-spacing markers on M1 came with the router's new wires to
  the changed nets; the 254 on M2 are not traced yet. The next step is the
  router's report of the stalled markers (a run bounded at a few passes),
  read against the new and resized cells and their access points.
* The round's timing after routing, and sign-off on a mended database.
