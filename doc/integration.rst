.. ===========================================================================
.. integration.rst : notes for chip integration of the block
.. ===========================================================================

====================================
Sandperch-MF integration: datasheet
====================================

1. Design
=========

Sandperch-MF is delivered to the chip as a hard block, and the chip carries
eight instances of it for 8 GB/s of compression. Each instance is a flat ASAP7
layout with 20 SRAM macros and 69,613 standard cells (fillers, taps and row-end
cells aside), one clock (``clk`` at 1.0 GHz), one synchronous reset and eight
scan chains. Data flows from west to east. The input stream enters on the west
edge, and the sequence and literal streams leave on the east edge. Clock,
reset, register port and scan are on the north edge, and the south edge has no
pins. The ports and their behaviour are specified in the Interface
specification, and the function in the specification.

The figures in these notes come from run E13 unless another source is named.
Run E13 is the threshold-voltage round of the ECO stage on the mended routed
database of run F2, which was built from a clean checkout of commit 768d6cd.
Its final database is the one that sign-off judged and from which the views of
section 8 were written. Sign-off of run E13 ended with SIGNOFF FAIL. Setup
(+2.2 ps at SS), hold (+5.1 ps at FF) and the clock figures met their limits,
and IR drop, power, DRC and LVS passed. The slack and clocks checks failed
only on pending rows that named misses of earlier runs, which have since been
removed. The electrical check stayed open with 19 pins over the slew limit at
SS, and the record check failed because the run was not recorded. The block
was later signed off on run H1, a clean-checkout build of commit 8f9e729
(setup +3.8 ps at SS, hold +6.2 ps at FF, clock slew 57.8 ps at TT, no slew
pin over the limit, IR drop 2.18%, 129.0 mW), and release 1.0 was cut from
it. The figures of these notes were not measured again on run H1's
database, so they remain run E13's and differ from the release in detail
(run H1's tree has two leaves cut by the split after the tree step, and its
placement differs).

Figures that these notes call measured were taken from run E13's final
database in OpenROAD sessions that read the flow's corner libraries, sign-off's
SS and FF parasitics of that run and the functional SDC, or from the database
and the views alone. The other figures are sign-off's or come from the run
records.

1.1 Latency
-----------

The latency limits are upper bounds that hold while no output stalls. The bank
latency counts from the bank request register to the read data in a lane's
data register, and it must be at most 4 cycles and equal in all eight banks.
The match latency of a match of up to 16 bytes counts from the edge that
accepts its completing beat, the one that carries the first byte that differs,
to the edge that samples its sequence record, with the block otherwise idle
(specification, section 3.3). It must be at most 16 cycles, and the block
misses it. The block issues a position only when byte x+16 is present, so the
record also waits for the beat that carries byte x+16, and a source that pauses
after the completing beat delays the record by its pause. Counted from the beat
of byte x+16, the latency is at most 16 cycles.

Both were measured by ``make netlist-latency`` in a zero-delay Verilator
simulation of a netlist written from the database, with cell models written
from the kit's typical Liberty files, the project's SRAM models and no timing
annotation. The case ``latency`` sends 1,807 beats in 151 frames with the
outputs always ready and compares the 395 sequence records and 1,497 literal
beats with the reference model. Its source sends the second and third beat of
a frame at once, and every other beat only after 48 idle cycles. A second case,
``workload``, sends 4,608 beats of the sustained workload. The results below
come from the placed database of run M2 (a build of commit 5bc0664, whose RTL
is that of run M1), since the check ran there first.

======================================  ============================================  ======
Figure                                  Result                                        Limit
======================================  ============================================  ======
Match latency from the completing beat  135 cycles at worst, over 244 matches         16
Match latency from the beat of x+16     16 cycles at worst                            none
Bank latency                            3 cycles in each bank (line register at 2)    4
Spread between banks                    0 cycles (1,772 to 2,260 lane reads a bank)   0
Output mismatches                       0                                             0
======================================  ============================================  ======

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle whose origin is the lower-left corner of the die,
which is also the origin of the abstract (``FOREIGN sandperch_mf 0 0``). The
outline was fixed at RTL freeze and does not change between builds. Its sizes
are listed below.

==================  =======================================
Item                Value
==================  =======================================
Die (LEF ``SIZE``)  263.790 x 166.320 um, 43,873.6 um2
Core                (2.160, 2.160) to (261.630, 164.160) um
Core margin         2.16 um on each side, free of cells
LEF class           ``BLOCK``
Signal layers       M1 to M7
Supply layers       M8 (internal) and M9 (pins)
Eight instances     350,988 um2 of die
==================  =======================================

2.2 Pin map
-----------

The signal pins lie on the die edge, on M4 along the west and east edges and on
M5 along the north edge. Each pin is a shape 0.024 um wide that reaches 0.084
um into the block. The pins of a group stand 0.528 um apart in the order given,
from south to north on the side edges and from west to east on the north edge,
with the lowest bit of each bus first. The flow asks for at least 0.5 um
between pins, which the placer rounds to eleven tracks of 0.048 um. The table
gives the pin centres of run E13 along the edge, measured from the origin and
read from the abstract.

===============  ====  =====  ====  ===============================================================  =====================
Interface        Edge  Layer  Pins  Order                                                            Position (um)
===============  ====  =====  ====  ===============================================================  =====================
Input stream     W     M4     75    ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tkeep``,        y 89.436 to 128.508
                                    ``in_tdata``
Literal stream   E     M4     75    ``lit_tvalid``, ``lit_tready``, ``lit_tlast``, ``lit_tkeep``,    y 8.652 to 47.724
                                    ``lit_tdata``
Sequence stream  E     M4     67    ``seq_tvalid``, ``seq_tready``, ``seq_tlast``, ``seq_tdata``     y 91.548 to 126.396
Reset, clock     N     M5     2     ``rst_n``, ``clk``                                               x 126.924, 136.956
Register port    N     M5     75    ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr``,              x 219.324 to 258.396
                                    ``cfg_wdata``, ``cfg_rdata``
Scan             N     M5     17    section 5.2                                                      x 5.484 to 176.556
===============  ====  =====  ====  ===============================================================  =====================

The input stream pins face the return strip between the two macro rows, and
the register port's pins stand east of the row-table macros. With ``VDD`` and
``VSS`` the abstract has 313 pins: 75 on the west edge, 142 on the east edge,
94 on the north edge and the two supply pins. The pin placer may move the
groups within their edge regions from one build to the next, so the LEF of the
build that is integrated governs.

3. Power
========

3.1 Supply pins
---------------

``VDD`` and ``VSS`` are the only supply pins, and both are on M9. The M9 straps
run north to south over the whole height of the core and end 2.151 um inside
the north and south edges. The M8 straps run west to east beneath them and are
not pins. The M1 and M2 rails, the M5 to M7 straps and the macro grids are
internal. The grid of run E13 is listed below, with strap centres measured from
the origin and k counting from 0. Every strap is 1.8 um wide, and the straps of
the two rails alternate 3.0 um apart.

==============  ==========  ============================  =====================
Net and layer   Straps      Centres (um)                  Extent (um)
==============  ==========  ============================  =====================
``VSS`` on M9   44          x = 3.16 + 6.0k               y 2.151 to 164.169
``VDD`` on M9   43          x = 6.16 + 6.0k               y 2.151 to 164.169
``VSS`` on M8   27          y = 3.16 + 6.0k               x 2.26 to 262.06
``VDD`` on M8   27          y = 6.16 + 6.0k               x 5.26 to 259.06
==============  ==========  ============================  =====================

3.2 Feed points and static IR drop
----------------------------------

The static IR figure assumes that the chip feeds each rail from above through
bumps on a 50 um lattice, one lattice per rail, centred on the die. That gives
each rail 24 bumps in 4 rows and 6 columns, with the rows at y = 8.16 + 50i um
and the lattice columns at x = 6.895 + 50j um. Each bump is moved onto the
centre line of the nearest M9 strap of its rail, which puts the ``VDD`` columns
at x = 6.16, 54.16, 108.16, 156.16, 204.16 and 258.16 um and the ``VSS``
columns at x = 9.16, 57.16, 105.16, 159.16, 207.16 and 255.16 um. A bump is
about 16 um across, so it is fed at four points along its strap, 1.8 and 5.4 um
either side of the lattice row, kept 0.9 um inside the strap ends. Each rail
thus has 96 points, which the analysis treats as ideal sources. The points are
part of the sign-off configuration and are written from the floorplan database
by the feed-point script of the project. All 192 points lie on M9 straps of
their own net in run E13. A bump plan that feeds an instance less densely than
this will give a larger drop than the figure below.

Sign-off measured the drop of run E13 with the workload power at the typical
corner (129.5 mW at 0.70 V), which includes 1.2 mW for each window bank and 0.6
mW for each row-table macro. Because the drops of the block and of the chip
above it add, the figure of the block counts against the same 3% per rail that
the hand-off sheet sets. The table shows the share that run E13 uses and what
it leaves for the chip's bumps and grid.

====  ============  ================  ==========================================================  ==================
Rail  Limit         Block, run E13    Worst place                                                 Left for the chip
====  ============  ================  ==========================================================  ==================
VDD   3% (21.0 mV)  1.92% (13.4 mV)   (77.0, 162.3) um, top row of the channel of row-table       1.08% (7.6 mV)
                                      macros 3 and 9
VSS   3% (21.0 mV)  2.30% (16.1 mV)   (130.0, 161.5) um, top row of the channel of row-table      0.70% (4.9 mV)
                                      macros 5 and 11
====  ============  ================  ==========================================================  ==================

Both worst places lie in the top rows of 12 um channels between row-table
macros, each about midway between two feed columns of its rail. The mean drop
was 2.63 mV on ``VDD`` and 2.66 mV on ``VSS``. The chip's IR budget must leave
the block the drop of the build that is integrated, which is 2.30% on the
worse rail in run E13. Both drops are estimates (section 7.1).

3.3 Power
---------

Sign-off measured 129.5 mW for one instance on the sustained workload at the
typical corner (0.70 V, 1.0 GHz). The split is listed below, with the macro
share taken from sign-off's power of each instance.

=========================  ==========
Group                      Power (mW)
=========================  ==========
Row-table macros (12)      73.5
Window banks (8)           32.3
Clock tree and gates       6.5
Registers                  7.8
Other logic                9.3
Total                      129.5
=========================  ==========

Leakage accounts for 2.7 mW of the total. Eight instances draw about 1.04 W.
These figures are estimates (section 7.1).

4. Clock
========

4.1 Insertion delay
-------------------

``clk`` enters on the north edge at x = 136.956 um and drives one tree to 7,959
registers, 53 clock gates and the 32 clock pins of the 20 macros. The pin
presents 13.7 fF at the slow corner and 14.1 fF at the fast corner, as given by
the timing models.

The clock arrival at each register was measured on run E13's final database in
OpenROAD sessions, one for each corner, with sign-off's SS and FF parasitics of
that run, the flow's corner libraries, the functional SDC and propagated
clocks. The arrival of a register is the mean of its early and late arrival
under the 5% derates, counted from the edge at the ``clk`` pin as driven by the
SDC's ``BUFx4_ASAP7_75t_R``. This is how the SDC procedures of sign-off measure
it, and the means agree with sign-off's figures for run E13 (338.1 ps at SS and
206.8 ps at FF). The results for all registers are listed below, in ps.

======  =====  ========  ================================================  ========  =======================================  ======
Corner  Mean   Earliest  Register                                          Latest    Register                                 Spread
======  =====  ========  ================================================  ========  =======================================  ======
SS      338.1  285.4     ``u_row_table.g_head[12].head_q[1][28]``          404.7     ``u_tag_filter.lookup_pos[6]``           119.3
FF      206.8  167.6     ``u_row_table.g_head[12].head_q[0][31]``          265.7     ``u_tag_filter.lookup_pos[6]``           98.1
======  =====  ========  ================================================  ========  =======================================  ======

The port registers and the macro clock pins lie within the ranges in the next
table, in ps. The port registers are the 2,543 registers on paths from an input
or to an output, the same set that sign-off counts.

========================  ======  ========  ========  ======
Group                     Corner  Earliest  Latest    Spread
========================  ======  ========  ========  ======
Port registers            SS      299.0     378.7     79.6
Port registers            FF      174.6     251.8     77.2
Macro clock pins          SS      254.0     415.0     161.0
Macro clock pins          FF      157.2     276.0     118.8
========================  ======  ========  ========  ======

4.2 Port budgets and the mean arrival
-------------------------------------

Each port budget of the Interface specification (section 1) counts from the
mean clock arrival at the block's registers, not from the ``clk`` pin. Both
SDCs source the SDC procedures of sign-off (``/opt/signoff/sdc.tcl``) and give
each port delay with ``at_mean_arrival clk``, which returns ``-clock clk`` and
a ``-reference_pin`` at the register whose arrival is nearest the mean at all
corners of the session. In run E13 that register was
``u_queue.g_entry[12].entry_q[6]`` at SS and ``u_tag_filter.window_low[10]`` at
FF, both within 0.1 ps of the mean. A chip session that reads these SDCs must
source the same file from the same path, read the parasitics first and set
``clock_tree_built`` to 1, as sign-off does. Without a built tree
``at_mean_arrival`` returns ``-clock clk`` alone, and the budgets then count
from an ideal clock.

For the chip, the input budget of 550 ps on the west edge means that the data
must be at the pin 550 ps after the clock reaches the block's registers on
average. That is 888.1 ps after the edge at the ``clk`` pin at SS and 756.8 ps
at FF. An output budget of 400 ps means that the data is at the pin 400 ps
before the next edge reaches the block's registers on average, and the path
outside has those 400 ps. The chip tree must therefore deliver the edge to the
``clk`` pin earlier than to the chip's registers on each interface, by about
the mean insertion delay of the corner. With minimum budgets of 0 ps, the chip
side of each interface must meet its hold checks without margin from the block.

Sign-off also measures how far each port register lies from the mean, against
a limit of 50 ps. In run E13 the worst was ``u_ingress.in_tready`` at +40.5 ps
at SS, +42.9 ps at TT and +45.0 ps at FF, with none of the 2,543 beyond the
limit. The earliest port registers were 39.1 ps (``u_emitter.lit_body[3][8]``)
before the mean at SS and 32.2 ps (``u_row_table.buffer_tag[0][10]``) at FF, as
measured. The block side of every port budget was met at sign-off in both modes
and at all three corners.

4.3 Timing models
-----------------

The Liberty models hold the arcs from ``clk`` at one corner each, without OCV,
port delays or loads. They are written from the functional SDC without its
driving cells, because the model would otherwise count the driving cell of the
clock port into every arc (about 25 ps). The models of run E13 give the clock
tree path of the ``clk`` pin as listed below, in ps for a rising edge. These
values carry neither the derates nor the driving cell, so they are not the
figures of section 4.1. The minimum arc was read from the models and not traced
to a pin.

=====================  ========  ========
Model                  Minimum   Maximum
=====================  ========  ========
``sandperch_mf_slow``  217.1     387.4
``sandperch_mf_fast``  144.1     269.1
=====================  ========  ========

5. Reset, scan and clock gating
===============================

5.1 Reset and first access
--------------------------

``rst_n`` is a synchronous, active-low reset with the 500 ps budget of the
north edge. The reset controller of the chip must assert and release ``rst_n``
from a register clocked by ``clk``, because the block has no reset
synchronizer. The port flops take ``rst_n`` straight from the pin, and the rest
of the block takes a registered copy. The ports behave as listed below around a
reset (Interface specification, section 5).

==========================================  ===================================================================
Event                                       Ports
==========================================  ===================================================================
First edge that samples ``rst_n`` low       ``in_tready``, ``cfg_ack``, ``seq_tvalid`` and ``lit_tvalid`` fall.
                                            A transfer completed at that edge on any port is void.
While ``rst_n`` is low                      The four signals above stay low.
First edge that samples ``rst_n`` high      The register port takes a request, acknowledged at the next edge.
End of the row-table clear                  STATUS.READY reads 1, and ``in_tready`` rises two cycles later, at
                                            least 128 cycles after reset. The next beat starts a new frame at
                                            stream position 0.
==========================================  ===================================================================

The input stream must wait for ``in_tready`` or for STATUS.READY rather than
count cycles. A reset cuts off the frame in progress, and the receiver of the
sequence and literal streams must discard that incomplete frame.

5.2 Scan
--------

The block is fully scanned. Its 7,959 registers are scan flops in eight chains,
stitched by placed location after global placement, and the SRAM macros are not
on the chains. Each flop inverts, because the ASAP7 scan flop has only an
inverted output, and a chain of odd length delivers its data inverted. The
chains of run E13 were traced from ``scan_in`` to ``scan_out`` in its final
database and are listed below. The scan-shift simulation of its final netlist
shifted 2,985 cycles through all eight chains with no mismatch.

=====  =====  ========  ================  =================
Chain  Flops  Output    ``scan_in`` x um  ``scan_out`` x um
=====  =====  ========  ================  =================
0      994    true      5.484             15.516
1      995    inverted  47.196            50.892
2      995    inverted  73.596            107.388
3      995    inverted  120.588           121.116
4      995    inverted  159.132           175.500
5      995    inverted  173.388           174.444
6      995    inverted  173.916           174.972
7      995    inverted  176.028           176.556
=====  =====  ========  ================  =================

``scan_en`` is at x = 120.060 um. In function it must be held at 0, which the
functional SDC states as case analysis, and the scan ports then have the 500 ps
budget of the north edge. In mode ``shift`` the clock runs at 100 MHz, and the
budgets below apply, counted from the mean arrival like the functional ones.
The functional ports keep their functional budgets in that mode.

============================  ==========  ==========
Ports                         Maximum     Minimum
============================  ==========  ==========
``scan_en``, ``scan_in``      4.0 ns in   0 ns
``scan_out``                  4.0 ns out  0 ns
============================  ==========  ==========

``scan_en`` is timed as an ordinary input at the shift period, and the capture
cycles are timed at 100 MHz as well. ``scan_en`` must therefore switch under
the shift clock. No at-speed launch from ``scan_en`` is constrained. In run E13
a chain of 27 buffers carries ``scan_en`` to the farthest of the 8,012 scan
enable pins of the flops and clock gates, 1.59 ns after the pin at SS and 1.00
ns at FF (measured). Sign-off gave a shift setup slack of 4.269 ns at SS
(``scan_en`` to ``u_emitter.lit_out[72]``), 5.703 ns at ``scan_out[1]``, and a
hold slack of +5.1 ps at FF (``scan_in[1]`` to the first flop of chain 1).

The RTL ties ``scan_out`` low and leaves ``scan_in`` unread, and the flow
inserts the chains. A chip simulation with the block's RTL therefore shows no
shift, and scan patterns must be run on the hand-off netlist.

5.3 Clock gating
----------------

The block contains 53 clock gates behind ``mf_clock_gate``, of which 52 are
``ICGx1_ASAP7_75t_R`` and one, the gate of byte-buffer slot 9, is
``ICGx1_ASAP7_75t_SL``. The table lists the register groups that they gate.

============================  =====
Group                         Gates
============================  =====
Byte-buffer beat slots        16
Candidate-queue entries       15
Head-pointer groups           16
Counters                      5
Row buffer                    1
============================  =====

The enables come from the logic of the block, and the test enable is
``scan_en``, which opens all gates while it is 1. The chip supplies a
free-running ``clk`` and controls no gate. The clock slew at the register clock
pins was 44.0 ps at TT in sign-off, against a limit of 60 ps.

6. Placement of instances
=========================

6.1 Keep-outs and halos
-----------------------

The abstract obstructs M1 to M9 and the threshold-voltage implant layers from
y = 0.139 um to the north edge over the whole width, with only the pins left
open, and the chip should treat the whole outline as blocked. The chip can
neither route across an instance nor place inside it. The block needs no halo
from the chip, because its cells stay 2.16 um inside the outline.

Inside the core each macro has a keep-out of about 2 um in which the placement
rows are cut (2.00 to 2.24 um in run E13, as the rows snap to their grid), and
the macro power grids use a halo of 2 um. The macro rows of run E13 are listed
below.

=================  ==========================  ========================  ==============================
Row                x (um)                      y (um)                    Arrangement
=================  ==========================  ========================  ==============================
Window banks       32.994 to 230.754           2.184 to 86.184           4 facing pairs, 16 um channels
Row-table macros   32.994 to 205.314           130.488 to 164.088        6 facing pairs, 12 um channels
=================  ==========================  ========================  ==============================

The pin groups are spread at 0.528 um, so the widest group (75 pins) takes
39.1 um of edge. The routing room that the chip needs outside them was not
measured.

6.2 Grid at neighbouring instances
----------------------------------

The M9 straps end 2.151 um inside the north and south edges, and the M8 straps
end inside the west and east edges (``VSS`` 2.26 and 1.73 um inside, ``VDD``
5.26 and 4.73 um). Neither layer joins the grid of an abutting instance, and
the obstruction over the outline keeps chip straps on M8 and M9 from reaching
across to them. Each instance is a closed grid, which the chip feeds from above
through its M9 pins at the density of section 3.2.

The chip's feed pattern lands alike on all instances when instances side by
side stand a whole number of strap pitches (6.0 um) apart in x and all are
placed in R0. For example, a step of 264.0 um keeps the pattern, while
abutment at the outline width of 263.79 um shifts it by 0.21 um. Instances
stacked north to south with equal x origins share the M9 strap positions. A
mirrored instance has its straps at other positions relative to its origin.

7. Estimates and open items
===========================

7.1 Typical-only SRAM views
---------------------------

The SRAM macros have only a typical Liberty view, which the slow and the fast
corner both use with a derate of 10% instead of 5%, and they have no layout.
The following figures rest on these views and are estimates:

* The power of section 3.3 and both IR drops of section 3.2, because sign-off
  counts macro power only from the views and the added 1.2 and 0.6 mW.
* The slack of each path into or out of a macro, at both corners.
* The Liberty timing models, although no port arc passes through a macro, since
  every port is registered.
* The clock arrivals of section 4.1, through the load of the 32 macro clock
  pins, which the views give at the typical corner only.

The GDS holds the macros as empty cells, and DRC and LVS do not see inside
them.

7.2 Not measured
----------------

No dynamic IR drop has been measured. The routing room at the pin groups and
the timing of eight instances in the chip were not measured. The slow and fast
SPEF of the hand-off hold the same nominal extraction, because the platform
has one set of extraction rules, and the corners differ only in the cell
libraries.

8. Rebuilding the views
=======================

The views are rebuilt from a clean checkout in two steps. ``make signoff``
builds each stage that is out of date up to the GDS, then runs sign-off in both
modes and the checks of the project. ``make handoff`` then brings the GDS up to
date, writes the views from the final database of ``FLOW_VARIANT`` (default
``base``) into ``HANDOFF_DIR`` (default ``build/handoff``) and reads each view
back. ``make handoff-views`` writes and reads back the views of an existing
final database without starting the flow. The targets are described in
flow/handoff.mk, and the scripts are scripts/handoff_*. The GDS read-back needs
``PYTHON_EXE`` to name a Python with the ``klayout`` module. The views and
their read-backs are listed below.

==========================================  =========================================  ======================================================
File                                        Contents                                   Read back
==========================================  =========================================  ======================================================
``sandperch_mf.gds``                        routed layout, SRAM macros as empty cells  KLayout, one top cell with the outline of the LEF
``sandperch_mf.lef``                        abstract, M1 to M9 obstructed              OpenROAD, pins on their edges and layers, obstructions
``sandperch_mf_power.v``                    netlist with ``VDD`` and ``VSS``           OpenROAD with the LEF, each supply pin on its net
``sandperch_mf.v``                          netlist without physical-only cells        OpenSTA, with the SPEF and SDC
``sandperch_mf_slow.spef``, ``_fast.spef``  one nominal extraction, written twice      OpenSTA, each loaded net annotated
``sandperch_mf_func.sdc``, ``_shift.sdc``   constraints by mode                        OpenSTA, func at slow and shift at fast, no warnings
``sandperch_mf_slow.lib``, ``_fast.lib``    timing model, one corner each              OpenSTA, a pin for each port and its arcs to ``clk``
==========================================  =========================================  ======================================================

The views of run E13 were written from its final database by ``make
handoff-views`` at commit ac6bdfe, in 3 min 2 s at eight threads, and all
read-backs passed. The abstract had 313 pins (75 west, 142 east, 94 north and
2 supply), each model 426 arc sets (424 from ``clk``), and the GDS 241 cells
with the outline of the LEF. The SDCs read back with setup +2.2 ps at slow
(func) and hold +5.1 ps at fast (shift), which are sign-off's figures.
