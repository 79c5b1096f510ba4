.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=============================
Sandperch-MF design review
=============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding below that showed a fault is listed with its failing case, its
severity, the fix in the specification and the bench run or check that covers
it. Bench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-byte match with a mismatch at x+16 stayed open until the repeat lane at x+16, which needs bytes up to x+31, and never closed if the input paused.
     - serious
     - Each lane compares 17 bytes. A match closes at its own parse unless all 17 agree, and B0 issues when byte x+16 is present (specification 2.6, 3.4).
     - ``latency`` (16-byte matches), ``frames``
   * - R2
     - The last beat of a frame released up to 24 positions, so a 4-byte match among the last bytes was valid 27 to 29 cycles later.
     - serious
     - No match starts at a position whose 17-byte window crosses the frame end (specification 2.1, 3.3).
     - ``latency`` (frame-end matches), ``frames``
   * - R3
     - A row-buffer write-back issued one stage early read and wrote one row at one edge with period-2 rows, and lost slots with rows A,B,B and A,A,X,X.
     - serious
     - The write-back carries the row of F3, with the buffer's dirty slots and its own slot, from flops (specification 4.1).
     - ``rowtable``, ``frames``; the macro model's assertion on a same-word read and write
   * - R4
     - The repeat lane was not held to the frame: a frame opening with a zero run matched into the previous frame, and the first frame read unwritten lines.
     - serious
     - The window rule applies to the repeat offset, and every frame starts with repeat offsets 1, 4 and 8 and no open match (specification 2.5, 5.1).
     - ``frames`` (zero run across a boundary, chained match into a frame end, first frame starting with repeats)
   * - R5
     - The shipped window-bank model ORs a write into the old word.
     - serious
     - Project models of both macros, with a plain overwrite and X on a same-word read and write.
     - ``workload`` (longer than 32 KiB), ``blocks``
   * - R6
     - The byte buffer let a written line leave before B0 used it, so the input ran ahead of the window.
     - serious
     - The buffer keeps lines from the older of B0's line and the writer's line two cycles back, and ``in_tready`` follows that span (specification 4.4).
     - ``workload`` (input always valid); RTL assertions on every buffer read
   * - R7
     - Two-entry output buffers against an 8 to 9 cycle credit loop gave 0.25 positions per cycle.
     - serious
     - 10-entry FIFOs with credits reserved at B0 (specification 3.6).
     - ``workload`` (positions_per_cycle), ``backpressure``
   * - R8
     - With a registered reset, ``in_tready`` and ``cfg_ack`` stayed high for one cycle after ``rst_n`` was sampled low.
     - serious
     - The port flops take ``rst_n`` from the pin, a handshake at the reset edge is void, and the ports stay closed until the row table is clear (interface 5).
     - ``reset``
   * - m1
     - Cleared slots and duplicate offsets in zero runs wasted lanes.
     - minor
     - Duplicate rule in the tag filter; a hit equal to the repeat offset leaves its lane empty (specification 2.4).
     - ``frames`` (zero run after reset), exact records from the model
   * - m2
     - Stale slots, cleared or aliased after 64 KiB, can reach a lane.
     - minor
     - None needed: lanes compare real bytes, so a stale slot costs a lane only.
     - ``long`` (264,204 bytes in 10 frames, stale slots aliased after the 16-bit position wraps), exact records and drop counts from the model
   * - m3
     - Back-to-back beats after idle put the front half in the latency count.
     - minor
     - Superseded by S2.
     - ``latency`` (first three beats of a frame back to back)
   * - S1
     - A frame of 256 KiB of zeros gives one match longer than Zstandard allows. The continuation after a split has literal length 0 and the offset of repeat offset 0, so the receiver's repeat offsets drift from the emitter's.
     - serious
     - Frames are cut into 32,768-byte blocks. No match or literal run crosses a block end, the end is marked on both streams, and the continuation is coded by the normal rules (specification 5.4).
     - ``blocks``
   * - S2
     - At a frame start with beats 0, 1 and 2 back to back, position 7's record was valid 19 cycles after beat 2 with the plan's 13 stages.
     - serious
     - Ten stages from F0 to B5: hit selection merged into B0 with a queue bypass, and the bank address registers removed (specification 3.1, 3.3).
     - ``latency`` (frame-start matches in every bank)
   * - S3
     - ``seq_tvalid`` and ``lit_tvalid`` on the registered reset stayed high after the reset edge, so a record could transfer during reset.
     - serious
     - Both flops take ``rst_n`` from the pin (specification 6.2).
     - ``reset`` (no output transfer at the second reset edge)

2. Changes after the review
===========================

The pipeline of the specification (section 3.1) differs from the plan in two
stages, because of S2. Both changes were checked by recomputing the latency
cases of specification section 3.3 (mid-frame, frame start and frame end) and
the bank latency of section 3.2, with the slow-corner paths of B0 and B1 left
to the first placement.

After run P3 the issue stage changed again, for timing. The output credits are
now counted beside the issue logic, with returns one cycle later, so nine of
the ten FIFO entries are in use at one position per cycle (specification 3.6),
and the repeat-offset rule of specification 2.5 is kept by position instead of
by issue events. The credit loop was recomputed for this case, and the bench
compares every record and counter with the model with outputs always ready
and under back-pressure.

3. Findings of the first full build
===================================

Run F1's sign-off and the runs after it showed the faults below in the
physical plan. Each is listed with its failing case, the fix and the run that
covers it. A fix that no routed run has judged yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``cfg_ack``'s flop stood 69 um from its pin after placement and missed its 500 ps output budget by 69.8 ps at SS.
     - serious
     - Every flop that captures or drives a pin is placed at its pin and fixed before timing-driven placement (specification 7.2).
     - run E1 (1,373 flops placed); routed sign-off open
   * - L2
     - The byte buffer's slot flops spread over the die, and one leaf of a gated slot branch drove 11 flops with 35 fF, for 327 ps of clock slew against 60 ps.
     - serious
     - Slot flops at the west pins (L1); tree leaves held to 12 flops within 30 um, clock-gate clusters to 40 um (specification 6.1).
     - run E1 at the tree step; routed sign-off open
   * - L3
     - Hold repair after global route put ``BUFx2`` chains on ``in_tdata`` for slot flops clocked apart from the mean, and setup fell from -62.6 to -263.5 ps.
     - serious
     - Port flops at their pins, so that they are clocked with the tree and their input wires are short.
     - run E3: hold met after global route, port registers within 36.2 ps of the mean, setup -13.4 ps; routed sign-off open
   * - L4
     - Static IR drop of 8.93% on VDD and 12.49% on VSS against 3%, with the row-table macros drawing 105 of the 187 mA.
     - serious
     - Grid sized from the current, with M6 and M7 straps of its own over the row table (specification 7.3).
     - run E5: sign-off's ir check 2.13% on the routed database before its ECO round
   * - L5
     - Global route overflowed over the bank row, where M6 is the only horizontal layer (388 of 393 overflowing cells at the fifth extra pass of run E1).
     - serious
     - Row table flush with the north edge, which makes the return strip 44 um tall, and west pins spread over the strip, so that the byte buffer's lines run along it (specification 7.2).
     - run E3: 74 overflowing cells at the fifth extra pass (393 in E1); read data still crosses the bank pair 1 and 2, open
   * - L6
     - The ECO round on the routed database stopped with RSZ-0074, since a database read from disk has no global routes.
     - moderate
     - The round routes every net globally, keeps the guides only of the nets whose wires it destroyed, and routes those in detail; it times the routed database from an extraction made in a session of its own (L9).
     - run E5: 1,971,438 violations at 60% of the first pass; run E8: 7,260 after the first pass, stalled at 430 after six (409 metal-spacing markers on M1 and M2, see L11); run E10: stopped in the third pass on DRT-1231 with the nets beside each new cell routed again, then zero violations with the stage of commit eed8cdd (first mended database, sign-off's routing check passed)
   * - L7
     - Row-table macro 2, at the west end of the row, was clocked 62.5 ps after the registers that drive it on its nearest tap (about 90 ps in run E4), which cost 127.1 ps of hold and, after repair, 510.3 ps of setup on its write data.
     - serious
     - Macro clock taps chosen by measured arrival against the mean of each macro's fan-in registers (specification 6.1).
     - run E5: row-table macros within -8.2 to +14.7 ps of their targets at the tree step; routed sign-off open
   * - L8
     - The moved macro buffers of L7, three quarters of the way to their macros, hung 306 um of guide on the tree net ``clknet_2_0_0_clk_regs``, and its branch arrived 128 ps after the capture flop of the worst path at global route (setup -111.9 ps).
     - serious
     - A second buffer at the tap drives the moved buffer, so that the tree's net carries one buffer input.
     - run E7 at the tree step; global route open
   * - L9
     - The ECO round's detailed route counted 1.2 million violations in its first pass: OpenRCX reorders each net's wire as it extracts, and the router, in the same session, misread every wire (1,286,052 violations at 30% of the pass with the extraction, 146 without it, on run E5's routed database).
     - serious
     - The routed database is extracted in a session of its own (flow/eco_extract.tcl), and the round writes its database before it extracts again.
     - run E8; see L6
   * - L10
     - The ingress registers at the west pins hang on tree leaves 140 um from the root and arrived up to 67.5 ps after the mean clock arrival at SS at global route (run E7), and 98.9 ps routed (run E5), against 50 ps.
     - serious
     - Port registers moved to earlier taps at the tree step (run E9) left one register at +58.2 ps, since the tree step's estimate puts them 35 to 40 ps earlier than global route does; not adopted. The threshold-voltage round on the routed extraction moves their clock branches to SL, each swap kept only if the port registers' total excess over 44 ps falls (flow/eco_vt.tcl, L13).
     - run F2: 71.0 ps at SS, 95 of 2,543 over; run E13: sign-off's clocks check passed at SS, TT and FF (the flow reads +45.0 ps at most)
   * - L11
     - The ECO round's router stalled on metal-spacing markers on M1 and M2 that no pass changed (409 in run E8, 330 after the second pass of run E10). Each lies between a kept net of the clock tree with the tree builder's double-spacing rule and a supply rail, at 18 nm on M1 and 27 nm on M2, which meets the layers' own spacing.
     - moderate
     - The round takes the non-default rules off before it routes, and its second route does not act on a marker that only measured that spacing; sign-off's DRC judges the layers' rules (flow/eco_lib.tcl).
     - run E10: with the stage of commit eed8cdd the first route reached 10 markers, none on M1, and the second route zero; sign-off's DRC not yet run on that database
   * - L12
     - At global route the tree's upper nets run far longer than their HPWL (``clknet_2_0_0_clk_regs``: four pins, 42.8 um of HPWL, 197 um of guide, 30.1 fF against 10.9 fF estimated), so the west-edge port registers arrive about 20 ps later than any clock wire model at the tree step predicts (rms error of the offsets from the mean about 20 ps under six models).
     - serious
     - Open. A clock layer range of M5 to M7 did not shorten those nets and cost 11 more global-route passes (run E11). Port taps at the tree step need a threshold of about 0 ps after the mean to cover the spread (L10).
     - run E11 at global route; open
   * - L13
     - The ECO round's repair timed the nets that it changed with placement parasitics and estimated +0.5 ps of setup, where the routed and extracted result read -55.6 ps (run E10, against -47.1 ps before the round).
     - serious
     - A threshold-voltage round after the mended route (flow/eco_vt.tcl) swaps cells between the R, L and SL variants, which share their layout, so it times on the exact extraction throughout and no wire changes; it also moves the late port registers' clock branches to SL (L10).
     - run E13 (on run F2's mended database): setup -87.5 to +2.2 ps and hold +1.6 to +5.1 ps at sign-off, 104 to 19 slew pins at SS
   * - L14
     - Global placement is not repeatable from the same inputs at 8 threads: run F2's step run again from F2's own floorplan held 67,327 instances against 67,411, with 59,501 common instances 12.4 um apart on average. Run F2 reached -61.6 ps at global route where the build of the same scripts for run E7 had -23.8 ps.
     - serious
     - Open. The flow's timing repair after the route (L13) is sized for the worse draw. At one thread the step repeats: run again twice from run F2's inputs at one thread, it wrote byte-identical databases, in 10 min 44 s and 10 min 33 s against 6 min 42 s at 8 threads. The flow now runs global placement at one thread, which no full build has used yet.
     - runs F2 and F3; open
   * - L15
     - The ECO stage's own timing and sign-off's parted on run F3's database: the threshold-voltage round read +2.3 ps of setup and 43.3 ps of port-register skew, and sign-off found -1.0 ps (2 endpoints) and 50.8 ps (3 port registers). On run F2's database setup had agreed (+2.2 ps in both, run E13).
     - serious
     - The round's targets now cover run F3's spread: setup 5 ps (was 2 ps) against 3.3 ps of spread, port-register skew 40 ps (was 44 ps) against 7.5 ps (flow/eco_vt.tcl). In run G1 setup read +5.1 ps in the round and at sign-off, and the worst port register 39.0 ps in the round and 43.7 ps at sign-off (4.7 ps of spread). The spreads come from three databases (E13, F3, G1).
     - runs F3 and G1
   * - L16
     - The last slew misses sit on routed wires of 56 to 140 um. A stronger driver gains little there (a BUFx10 made a BUFx24 went from 362.8 to 355.0 ps over SS and FF), and the fast corner can be worse than the slow one: run F3 ended with 93 pins over 0.32 ns at FF against 13 at SS.
     - serious
     - The ECO stage's drive-strength step now judges SS and FF, and a buffering step after it gives each net still over 300 ps a BUFx6f or BUFx12f between the driver and the late loads (flow/eco.tcl, step 3b). In run G1 it buffered 58 of 59 nets; after the stage's route 25 pins were over the limit (run F3: 122), and sign-off found 24 at SS, 20 at TT and 26 at FF, worst 0.344 ns, all on one net (``net12687``, 56 loads) that the stage had read at or under its target. The rest is taken by a slew round after the stage's second route (L18): in run H1 no pin was over the limit at sign-off.
     - runs F3, G1 and H1
   * - L17
     - The tree step can build a leaf whose sinks lie far apart: in run G1 ``clkbuf_leaf_31_u_row_table.buffer_clk`` (BUFx12) drives 12 registers spread over 87 um, and its far sinks reach 85.8 ps of clock slew at TT against 60 ps (11 pins). Run F3's tree, from another placement, had no clock pin over 60 ps. The extraction of that net did not change in the ECO stage, so the leaf came so from the tree step.
     - serious
     - The threshold-voltage round's SL swap gained 2 ps. Tree steps run again on G1's placement with a clustering diameter of 20 um or a cluster size of 8 still left a leaf of that clock 73 um wide (run G1 record, section 6), so the clustering settings do not bound it. The tree step now cuts each register leaf spread over 60 um at its widest gaps into parts of at most 30 um, each part away from the leaf buffer driven by a copy of that buffer from the same net (flow/cts.tcl). In run H1 it cut two leaves of the row-table buffer clock (71.3 and 65.2 um), and no clock pin was over 60 ps at TT at sign-off (57.8 ps worst, on a candidate-queue leaf).
     - runs G1 and H1
   * - L18
     - The ECO stage's second route can leave a marker, and the nets that it routes again as neighbours can come out longer: in run G1 it left one M3 spacing marker between ``_046122_`` and the bank-3 macro's obstruction (19 before it), and the net ``net12687`` went over the slew limit after it. Neither the router's marker nor slew is checked again before sign-off.
     - serious
     - Two probes on G1's databases (run G1 record, section 7): more rounds of the second route moved only ``_046122_`` and the marker came back each round, since every fresh route starts again at the router's first passes; a slew guard in the threshold-voltage round did not help, since ``net12687`` was over the limit before the round. The marker sat on a VIA23 on the first M2 track above the macro, whose M3 landing lay 0.013 um from the macro's M3 obstruction. The second route now runs up to 64 passes (on G1's database the marker cleared at pass 11), and a slew round after it buffers each net with a load over 300 ps at SS or FF, routes and mends again, and writes the result only if no marker is left (flow/eco_mend.tcl). In run H1 the second route ended with no marker, the round buffered 2 nets and routed them clean, and sign-off found no marker and no slew pin over the limit.
     - runs G1 and H1
   * - L19
     - The routed database reads setup far worse than the global-route estimate that the repair worked on, so closure rests on the ECO stage: run H1 read +0.03 ps at global route and -105.1 ps routed, run J1 -15.5 and -88.7 ps, and run J1's synthesis differed from run H1's by 20 cells from the same RTL.
     - serious
     - The correlation of run J1's 200 worst paths (runs/j1_correlation.txt) found wire length within 1.5% and the clock parts cancelling, and the loss in the data path from the capacitance of M3, M4, M6 and M7 (8 to 34% over the platform's values) and from the router's vias on wide nets (2.4 times the global route's). The tree step, global route and the stage reports now take the fitted capacitance (flow/wire_rc.tcl), and global route repairs setup to a 20 ps margin. In run K1 the routed capacitance of the worst paths' nets equalled the estimate's (0.99, run J1 1.09) and the routed WNS lay 21.0 ps below the estimated one (run J1: 73.2 ps). Open: the repair at global route ended at -91.9 ps there, because each legalisation and incremental route after a repair moved the estimate by up to 74 ps, and the vias of wide nets are still not estimated (run K1 record).
     - ``make correlation``, part of ``make signoff``; runs J1 and K1
   * - L20
     - The ECO stage's route can stop on pins without an access point (DRT-1231) after its retries: run J1's first attempt named two scan-enable pins, the retry mended the nets around the first only, and the third attempt named two more.
     - serious
     - Each retry now reroutes the nets around every pin that the router named, up to four times, in both ECO sessions (flow/eco_lib.tcl). In run K1 the ECO stage's routes named no such pin, so the new retry was not exercised.
     - runs J1 and K1

4. Review of the floorplan change
=================================

The move of the port flops to their pins, the west pin window and the taller
return strip were reviewed as a change of the architecture, by working cases
through run E1's tree database and the scripts. The findings below showed a
fault. The SRAM read with its wire and bank mux at SS (slack +298 ps from the
farthest bank, an estimate on the typical-only macro view), hold at the input
ports (-19.1 ps at FF, about 150 delay cells on the 73 pin nets) and the
vertical tracks over the row-table row were worked through without one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The pin placer packs a group at 0.096 um, so the 75 west pins took 7.1 um of their window and the slot band (528 um2 at the widest scan flop) formed a half-diamond 19.7 um deep at y from 42.9 to 84.8 um, below the strip.
     - serious
     - Pins placed at least 0.5 um apart (``PLACE_PINS_ARGS``), which spreads the group over 37.5 um.
     - run E3: west pins from 89.4 to 128.5 um
   * - V2
     - In the 20.5 um strip the slot band would take 89% of the 591 um2 that face the strip, with no room for the gates and the read muxes.
     - moderate
     - The row-table row stands flush with the north edge, which makes the strip 44 um tall.
     - run E3
   * - V3
     - The byte buffer sends 1,024 bits east (splice 512, writer 256, current lines 256) against about 847 horizontal tracks in the 20.5 um strip, before the bank return traffic.
     - serious
     - Taller strip (V2), about 1,900 tracks. Sending one writer bus instead of two would save 128 bits but changes the frozen RTL, so it is not done.
     - run E3: setup -180.6 ps before repair at global route, against -694.7 ps in E1
   * - V4
     - The west pin window was a fixed fraction of the die height and no longer matched the strip once the table moved.
     - moderate
     - The window is derived from the core and the two macro masters' heights, less the macro halo.
     - run E3

5. Findings after release 1.0
=============================

The findings below came after release 1.0. W1 came from a probe with the
bench's input format and changed the RTL of the window's arbitration. The
change was reviewed as the others, by working the failing input and the bound
of the byte buffer through the specification (section 4.4) and the model. W2
came from reading the latency measure against the requirements, and changed
the measure, not the RTL. W3 to W7 came from the logs and databases of runs M1
to M3, W8 from run M4 and W9 from run M5, both traced further on run M6's
databases; they changed the flow alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - One frame of 820 random bytes with five 6-byte copies at 400, 424, 448, 472 and 496 from 282, 272, 271, 270 and 269. Each copy gives a new repeat offset that grows as x moves on, so lane 0 kept reading lines 17 and 18 and the line writer was refused bank 2 for more than 80 positions. The byte buffer filled with lines 26 to 33, B0 waited for byte 544, and the block hung with ``in_tready`` low until reset. The claim that the repeat lane holds a bank for at most 32 positions holds only for a constant offset.
     - serious
     - A writer four or more lines behind line(x) is urgent and takes its bank from the repeat lane, which is dropped and counted in DROPPED. The lag at B0 is then at most four lines, and the buffer keeps room for the beat of byte x+16 (specification 4.2, 4.4). The model raises an error past a lag of four.
     - ``writer`` (eight frames, the held bank in each of the eight banks; on the earlier arbitration the run stops at the watchdog after 68 beats); RTL assertions on the writer's grant and its lag
   * - W2
     - A frame whose match at position 7 ends within beat 1 (its first differing byte among bytes 8 to 15), with beats 0, 1 and 2 accepted back to back: the match is complete with beat 1, and its record is sampled 17 cycles later. With the source pausing after beat 1 the record waits for beat 2, without bound. The latency had been counted from the beat of byte x+16, which the requirements do not name.
     - serious
     - None in the RTL. B0 issues x only with byte x+16 present, because every lane compares 17 bytes, and issuing earlier would need lengths decided on partial bytes. The bench, the netlist latency check and the sign-off figure count from the completing beat, and the miss is listed (specification 3.3).
     - ``latency`` (17 cycles in a frame's first three beats, 135 later, where the idle feed waits 48 cycles before each beat); ``make netlist-latency``
   * - W3
     - The floorplan sized the core from the synthesised cell area at 52%, so a netlist that differed from the freeze's widened the die: run M1's was 263.898 um wide against the frozen 263.79 um (43,891.5 against 43,874 um2).
     - serious
     - The flow settings give the frozen die and core outright (``DIE_AREA``, ``CORE_AREA``), and the sizing script is removed. The utilization stays as the floorplan check's target.
     - run M3: die 263.79 x 166.32 um, core 42,034.1 um2; ``make check-floorplan``
   * - W4
     - Run M2's first global route stopped after 30 extra passes with an overflow of 4 (GRT-0116). After five passes, 232 of its 245 overflowing places lay over banks 1 to 3, where M1 to M4 are obstructed and M6 is the only horizontal layer, and the last ones over row-table macros.
     - serious
     - M6 keeps back 10% of its tracks instead of 20% (no pin is on M6), and the extra passes are bounded at 60. On run M2's tree database the first global route then cleared at the 12th pass, against the 19th with 20% kept back. A region adjustment over the macros alone gave M5 a reduction of -375% in the router's resource table and was not used.
     - runs M2 (probe on its tree database) and M3: overflow cleared at the 12th extra pass
   * - W5
     - Run M1 read 78.8 ps of clock slew at TT against 60 ps on 8 pins of the row table's ``f3_row`` registers. In run M2's tree, 16 leaves of the row-table buffer's gated clock held 12 registers each over 33 to 41 um, which the 60 um trigger of the leaf cut (L17) passed over.
     - serious
     - The leaf cut starts at 35 um. Run M3's tree step cut 14 leaves and added 15 leaf buffers. From commit d9c0f7c every clock buffer whose net clocks only registers is a leaf, whatever its name, and the tree builder's dummy loads (``clkload*``) do not count: run M4's miss was behind ``clkbuf_2_2_0_u_queue.g_entry[8].entry_clk``, whose 13 registers spread over 89.7 um beside a dummy load, and the cut had taken only buffers named ``clkbuf_leaf_*``.
     - run M3 at the tree step. Run M4 at sign-off: port-register skew 42.1 ps at SS; one clock pin over 60 ps at TT, 73.96 ps behind the gated clock of queue entry 8, none on the row-table buffer's leaves. On run M4's placement the new cut took 31 leaves, that one among them (probe); run M5's tree step cut 28 leaves and added 32 leaf buffers, and its sign-off read 51.6 ps of clock slew at TT with no pin over 60 ps and 43.7 ps of port-register skew at SS
   * - W6
     - The ECO stage repairs hold on the placement estimate of the nets that it changes. In run M1 the write data of bank 3, repaired to the 5 ps margin, read -4.1 ps at FF once routed.
     - serious
     - During the ECO stage's hold repair alone, the macros' clock pins carry 10 ps more hold uncertainty, so macro inputs are repaired to 15 ps. The run's SDC is unchanged. From commit 838c411 the nets that the repair makes or splits are estimated on M6, the least resistive signal layer, since the platform's signal wire (32 ohm/um) read split long nets slower than their routed wires (12 to 20 ohm/um on M4 to M7); the stage repairs hold again on the second route's extraction if it is under 1 ps at FF; and the threshold-voltage round takes cells of paths under 1 ps of hold to R.
     - run M3 (commit ff52d92): the repair started at -23.4 ps on ``u_window.g_bank[3].u_bank.u_macro/wd_in[82]`` and inserted 15 buffers, and the stage's extraction after its routes read -11.5 ps on ``wd_in[25]``. Run M4 (commit 838c411): the repair found 494 endpoints under the margins, from -11.7 ps at row-table macro 5's ``wdata_in[20]``, inserted 57 buffers, and the extraction after the second route read +5.6 ps at FF with banks 2, 3 and 4 clocked 41.0, 38.7 and 65.3 ps after their fan-in registers; sign-off read +5.6 ps of hold at FF.
   * - W7
     - The ECO stage's second route can end with markers that its later passes do not clear: in run M1 one mend went from 8 markers to 4, end-of-line spacing on M4 between two nets, which stood as two M4.S.2 faults at DRC, and the slew round's changes were discarded because its own route left markers.
     - serious
     - A mend that leaves markers is repeated with its neighbourhood doubled, up to three times (four from commit 838c411), in both of the stage's mends (flow/eco_mend.tcl). From commit 838c411 a marker left at a macro's top or bottom edge gets, for the later mends, an M3 keep-out along that edge reaching two pitches past the marker, taken out before the database is written.
     - run M3: the first mend took 12 markers to 1, an M3 spacing marker between ``rdata[5]`` of bank 3 and bank 2's top edge, which the wider mends left. Run M4: the first route left 11 markers (8 M2 shorts, 3 M6 end-of-line keep-outs) and the first mend cleared them, so no keep-out was made; routing and DRC passed at sign-off on run M4. Run M5: the keep-out ran in a route for the first time, along bank 2's top edge, and the two markers there stood through it (W9).
   * - W8
     - The ECO stage's slew and hold round can fail to route its few changed nets. In run M4 it buffered 5 nets over the 300 ps target; its route of 10 nets fell to 12 markers at pass 41, then rose to 419 at pass 64 in one 8 um square near banks 0 and 1, and in each of the four mends the router's passes from the second on left the same 419, so the round's changes were discarded and 8 to 12 pins stayed over the 0.32 ns slew limit at sign-off. The nets that the stage changes also read far slower once routed than the estimate or trial on which they were changed (run M5: ``place13198`` 237.0 ps on the trial, 466.7 ps routed; run M6: ``net12814`` 146.3 ps on the estimate, 397.4 ps at sign-off).
     - serious
     - The round's route ends after pass 8 and every mend's after pass 32 (commits d9c0f7c and fde8495), since the passes after 32 made the route worse wherever they ran; the drive-strength step stays at 300 ps (commit 1d2838f), since sizing at 280/240 ps in run M5 resized 65 drivers and made slew worse. Cause, traced on run M6's databases (runs/m6_clean_build.rst, section 4): a net routed again among the kept wires of a routed block comes out lower and longer (26 resized drivers' nets: 27% more wire on M2 and M3, 27% more vias; ``net12814``: 177.0 um for a Steiner length of about 90 um), so the stage's result depends on how few nets reach it, and 130 pins reached it over the limit in run M6. From commit a23315b, global route repairs slew to 20% below the limit (256 ps), again after its setup rounds (of run M6's 128 routed pins over the limit, 78 read over 256 ps on the global-route estimate), and the ECO stage's slew and hold round runs a second time if its own extraction still has a load over the target.
     - run M4: sign-off's ``electrical`` check failed (worst ``place10746/A`` 0.358 ns at SS). Run M5: 75, 67 and 111 pins over 0.32 ns (worst ``place10671/A`` 0.478 ns). Run M6 (commit dfa7010): 3 pins of ``net12814`` over 0.32 ns at each corner (0.397 ns at SS); listed in signoff/pending. The global-route margin, the repeated round and the keep-outs of W9 have not run in a build to sign-off (runs/m6_clean_build.rst, section 5, gives the probe of a23315b on run M6's tree database).
   * - W9
     - A router marker on a long net at a macro's edge can stand through every mend. In run M5 two M3 markers of net ``_014550_`` (10 loads over 49 by 33 um) at bank 2's top edge, one spacing to the macro's obstruction at (89.89, 86.18) um and one short to ``net9692`` at (99.47, 86.12) um, stood unchanged through four mends of 7 to 57 nets; the spacing marker lies inside the M3 keep-out that the last three mends set along that edge.
     - serious
     - Cause, traced on run M6's first ECO route, whose one M3 marker lay on the same edge (runs/m6_clean_build.rst, section 4): net ``_021193_`` ran an M2 wire on the first M2 track above the edge (y 86.211 um, 27 nm above the obstruction), and its VIA23 there put an M3 pad 13 nm from the macro's M3 obstruction, which covers the whole outline from M1 to M4. An M3 keep-out leaves that M2 track free, so it did not help. From commit a23315b, global route puts an M2 keep-out one M2 pitch deep along every macro's top and bottom edge, which stands through every route and is taken out after the last one (the threshold-voltage round).
     - run M5: ``eco_route_2.rpt`` to ``eco_route_2_4.rpt``; sign-off's routing check found no violation on that database. Run M6: the marker came in the first ECO route and its first mend cleared it. The keep-out has not run in a build to sign-off; the finding stays open until one does.