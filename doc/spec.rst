.. ===========================================================================
.. spec.rst : Sandperch-MF block specification
.. ===========================================================================

=====================================
Sandperch-MF match finder: datasheet
=====================================

1. Design
=========

Sandperch-MF finds Zstandard matches in a byte stream at one position per
clock. Raw bytes arrive on a 64-bit AXI4-Stream on the west edge. Every
position is hashed, looked up in a row table of recent positions, and verified
against the last 32 KiB of the stream held in eight SRAM banks. A greedy parser
turns the verified candidates into Zstandard sequences, which leave on two
64-bit AXI4-Stream ports on the east edge. The block is hardened flat in ASAP7
at 1.0 GHz and contains 12 row-table macros, 8 window macros and about 50,000
standard cells.

The ports, registers and stream formats are specified in the Interface
specification. This document gives the function, the pipeline, the memories
and the physical plan.

1.1 Parameters and fixed sizes
------------------------------

The following table lists every size that verification or the flow depends on.

=============================  ==========  ======================================
Item                           Value       Note
=============================  ==========  ======================================
``LANES``                      2           verify lanes, 2 to 6; lane 0 is the repeat lane
Hit lanes                      LANES-1     lanes 1 to LANES-1, newest hit first
Rows x slots                   256 x 16    tag 8 bits, position 16 bits
Head pointers                  256 x 4     flops
Window                         32 KiB      2048 lines of 16 bytes in 8 banks
Usable window ``WMAX``         32,752      bytes, section 4.3
Byte buffer                    128 bytes   16 beat slots, 8 lines
Candidate queue                16 entries  section 3.5
Output FIFOs                   10 entries  sequence records and literal beats
Block size                     32,768      bytes of a frame, section 5.4
Minimum match                  4 bytes
Compared bytes per lane        17
Stream position                16 bits     wraps every 64 KiB
=============================  ==========  ======================================

2. Function
===========

2.1 Positions and frames
------------------------

Every byte of the input stream has a 16-bit stream position. The position
counter starts at 0 after reset and counts 8 per accepted beat, so a beat
covers positions 8k to 8k+7. A frame ends with the beat that carries
``in_tlast``. Bytes of that beat beyond its ``in_tkeep`` count are holes. The
next frame starts at the next beat, so every frame starts at a multiple of 8.
Holes are never issued, hashed into the table or matched.

For a position x of a frame that started at s, the history is x - s,
saturated at 32,767. The frame's last byte is e. A position x can start a
match only if x + 16 <= e.

2.2 Hash
--------

The hash of position x is taken from the four bytes x to x+3, little-endian
(byte x in bits 7:0). Bytes beyond e are taken as zero. With
h = (word x 2654435761) mod 2^32, the row is h[31:24] and the tag is
h[23:16].

2.3 Row table
-------------

The row table has 256 rows of 16 slots. A slot holds a tag and a 16-bit stream
position. Each row has a 4-bit head pointer, the index of the slot that the
next insert writes. Every issued position x looks up its row and then inserts
(tag, x) at the head, which advances by one modulo 16. The lookup of x sees the
inserts of every earlier position and not its own. After reset every slot is
cleared to tag 0 and position 0, and every head pointer is 0.

2.4 Candidates
--------------

For position x with assigned slot k, the slots of its row are ranked newest
first: k-1, k-2, ..., k-15, then k itself (indices modulo 16). A slot is a hit
when all of the following hold:

* its tag equals the tag of x;
* its offset d = (x - position) mod 2^16 satisfies 1 <= d <= limit(x), where
  limit(x) = min(history of x, W), and W is 2^CONTROL.WINDOW_LOG for a field
  value below 15 and ``WMAX`` otherwise;
* its position differs from that of the next newer slot in the ranking (a run
  of cleared slots, which all hold position 0, yields only its newest).

The first LANES-1 hits in ranking order are the hit candidates. Hit candidate
i goes to lane i+1. A lane whose candidate offset equals the repeat offset of
section 2.5 is left empty, and the other lanes keep their numbers.

2.5 Repeat lane
---------------

Lane 0 compares position x at the repeat offset r(x). r(x) is the offset of the
last match that started at a position y <= x - 6 of the same frame, or 1 if
there is none. The distance of 6 positions is the pipeline distance between the
issue stage and the parser, so the lane uses exactly the value that the
hardware has, whatever the timing. Lane 0 is valid only if
1 <= r(x) <= limit(x).

2.6 Verify
----------

Each valid lane compares the 17 bytes at x - d with the 17 bytes at x, where d
is the lane's offset. The compare limit is
clip(x) = min(17, e + 1 - x, bytes to the end of the block of x), with the
block rule of section 5.4 and e the frame's last byte. The lane length is the
number of leading equal bytes among the first clip(x) bytes. Lanes that lose
bank arbitration (section 4.2) are empty.

At a position that can't start a match, the hit lanes are empty and make no
bank request. The repeat lane still runs, since it may extend an open match.

2.7 Parse
---------

The parser visits every position of a frame in order and keeps the state of
section 5. At a position that is not covered by a match and can start one, it
takes the longest lane length, preferring the lower lane number on a tie. A
length of 4 or more starts a match with that lane's offset. A match of 17 bytes
stays open, and is extended at the position 16 bytes on (a chain check), where
the repeat lane's length L gives the new end. With L = 17 the match stays open
for the next chain check. With L < 17 the match closes, covering bytes up to
the chain position + max(L, 1) - 1. Positions covered by a match, other than
chain checks, are skipped. A position that is neither covered nor the start of
a match is a literal.

3. Pipeline
===========

3.1 Stages
----------

The block has ten pipeline stages. The front half (F0 to F3) hashes and looks
up each position. The issue stage (B0) starts the back half, which reads the
window, compares and parses (B1 to B5). Every stage handles one position per
cycle, and no stage stalls in the middle of a half.

======  ==============================================================================
Stage   Work
======  ==============================================================================
F0      Issue position x when bytes x..x+3 (or e) are present and the queue has a credit; read 4 bytes; hash partial products
F1      Hash sum; row and tag register
F2      Head pointer read, increment and write; row-buffer hit test; row-table read address; write-back of the row of F3
F3      Row data from the macros or the row buffer; tag compare, window check and duplicate test; hit mask and slot positions register; row buffer takes the row with the new slot
B0      Select the newest LANES-1 hits (from F3 directly, or from the queue head); issue x when byte x+16 (or e) is present and output credits allow; repeat offset; lane line addresses, writer line and current bytes into the bank request register; writer data into the bank write-data register
B1      Bank arbitration and request crossbar; the window macros sample address and write data at the end of B1
B2      Macro read, return crossbar (8:1 bank mux or byte-buffer line) into the lane line registers
B3      Rotate into the 17-byte lane data registers, with the current bytes
B4      17-byte compare and lane length
B5      Parse, repeat offsets, sequence record into the sequence FIFO, literal byte into the packer
======  ==============================================================================

Stage F4 of the architecture plan (hit selection) is merged into B0, and the
plan's B2 (bank address registers beside the banks) is removed, so the request
crossbar meets the macro setup directly. Both changes serve the match latency
of section 3.3.

3.2 Bank latency
----------------

The bank latency counts from the bank request register (loaded at the end of
B0) to the lane data register (loaded at the end of B3). It is 3 cycles for
every bank, because every bank output passes the same return crossbar into the
same registers. The limit is 4 cycles, equal for all banks.

3.3 Match latency
-----------------

The match latency counts from the edge that accepts the beat carrying byte
x+16 of a match at x (or the frame's last byte), taken as edge 0, to the first
edge that samples the match's sequence record valid on ``seq_tdata``. It holds
with the outputs always ready and the block otherwise idle, which means that
every position made issuable by an earlier beat has left B0. The limit is 16.

Mid-frame, the accepting beat releases at most 8 positions that can start a
match. Their front half is done, because their hash bytes arrived with an
earlier beat. The first is issued at edge 1 and the eighth at edge 8. It leaves
B5 at edge 13, and its record is sampled at edge 14.

At a frame start the front half has not run, and the first two beats release no
position at B0. With beats 0, 1 and 2 accepted back to back at edges 0, 1 and 2,
position 0 leaves F0 at edge 1 and position 7 at edge 8. Position 7 leaves B0
at edge 12 and B5 at edge 17, and its record is sampled at edge 18, that is,
16 cycles after beat 2. This is the worst case, and it needs all ten stages to
stay ten: one more stage anywhere breaks the limit.

At a frame end the last beat releases up to 24 positions. Only the first 8 can
start a match, so the mid-frame count holds.

3.4 Issue and credits
---------------------

F0 issues positions in order, skipping holes, when the bytes x..x+3 are in the
byte buffer, or the frame's last beat is. B0 issues x when byte x+16 is in the
byte buffer, or the frame's last beat is, and each output FIFO has a free entry
for every position in B1 to B5 and for x. A position that B0 does not issue
waits in the candidate queue.

3.5 Candidate queue
-------------------

The queue holds the selected hits of positions that F3 has finished and B0 has
not issued. B0 takes the queue head, or the F3 result directly when the queue
is empty. F0 issues only while the queue entries plus the positions in F0 to
F3 number fewer than 16. Sixteen entries let the front half run 13 positions
ahead of B0 (x+3 against x+16) with a beat of slack.

3.6 Output FIFOs
----------------

Each position takes at most one record and at most one literal beat, so B0
reserves one entry of each FIFO at issue, and B5 returns the entry it does not
use. The credit counters sit beside the issue logic, and the emitter sends the
returns to them through a register, so a credit comes back one cycle after the
entry is freed. With the outputs always ready an entry is taken for at most one
cycle, the credit returns two cycles after B5, and six positions (B0 to B5) are
in flight, so nine entries sustain one position per cycle. Both FIFOs have 10
entries, including the output register that drives the port.

4. Memories
===========

4.1 Row table
-------------

The row table is twelve ``fakeregfile_128x64`` macros (masked 1R1W, 128 words
of 64 bits, separate read and write clocks, both on ``clk``). Row bit 7 selects
a half of six macros, and row bits 6:0 are the word address. The table
describes the macros of each half.

=========  ===================  ================================
Macro      Contents             Word layout
=========  ===================  ================================
tag 0      slots 0 to 7         tag of slot s in bits 8s+7:8s
tag 1      slots 8 to 15        tag of slot 8+s in bits 8s+7:8s
pos 0..3   slots 4j to 4j+3     position of slot 4j+s in bits 16s+15:16s
=========  ===================  ================================

Consecutive positions often share a row, so the last row looked up is kept in
the row buffer: 16 slots in flops with a dirty bit each. With position A in F3
and position B in F2:

* If B has A's row, B is served from the row buffer in F3, and nothing is read
  or written.
* Otherwise B reads its row, and in the same cycle A's row is written back by
  one masked write: the buffer's dirty slots if A was served from the buffer,
  and A's own new slot. The read and the write always have different rows.
* At the end of F3 the row buffer takes A's row with A's new slot. Its dirty
  bits are set only if the next position has the same row.

A row that is written back at one edge can be read at the next, and the write
data comes from flops only. An empty F2 is treated like a different row.

After reset every macro is written with zeros, one word per cycle for 128
cycles, and ``in_tready`` stays low until the clear ends.

The head pointers advance in F2. The read, increment and write of one row close
in one cycle, and the next position reads the register that was just written,
so no other forwarding is needed.

4.2 Window
----------

The window is eight ``fakeram_256x128`` macros (single port, 256 words of 128
bits). Line L holds stream bytes 16L to 16L+15. It is stored in bank L mod 8 at
word (L div 8) mod 256, so the banks hold the last 2048 lines.

Every position x in B0 may request banks for three kinds of user, granted in
B1 in this order:

1. Lane 0 (repeat), always granted.
2. The line writer: the oldest unwritten line Lw, requested by every position
   x with Lw < line(x), to its bank. When refused it asks again at the next
   position.
3. Hit lanes 1 to LANES-1 in order. A lane is granted only if every bank that
   it needs is still free, and is otherwise dropped and counted in DROPPED. A
   dropped candidate is never retried.

A lane needs two lines, line(x - d) and the next. A line that is not yet
written (line >= Lw) is taken from the byte buffer and needs no bank. All
decisions depend only on the sequence of positions, never on the cycle in which
a position is issued, so the records are the same for any input and output
timing.

4.3 Usable window
-----------------

A line written at B1 of x is at most line(x) - 1, so bank word of line L is
overwritten only after line L + 2048 is written. A lane line L0 = line(x - d) is
safe while L0 >= line(x) - 2047, which holds for every x when
d <= 16 x 2047 = 32,752. ``WMAX`` is therefore 32,752 bytes.

4.4 Byte buffer
---------------

The byte buffer holds 16 beats (8 lines) in flops. A beat is written at the edge
that accepts it, with its ``in_tkeep`` and ``in_tlast``, through a clock gate
for each slot. The gate is enabled by a registered slot-open flag, which is set
for the slot of the next beat while ``in_tready`` is high, and not by
``in_tvalid``. An open slot therefore also takes the bus in cycles without a
beat, which is harmless because it holds no data until the beat is accepted,
and ``in_tvalid`` is kept off the gate's enable, whose clock arrives ahead of
the registers'. The buffer keeps every line from the older of
line(x) of the next position to issue at B0 and Lw two cycles ago, which covers
B0's current bytes, the writer and the lines that B2 takes for lanes.
``in_tready`` is high when the next beat's slot is free.

The writer falls behind line(x) by at most three lines, because the repeat lane
holds any one bank for at most 32 consecutive positions. Eight lines therefore
leave at least three lines of input ahead of B0.

5. Emitter
==========

5.1 Sequences
-------------

A match with offset off and length ml, preceded by ll literals since the last
sequence or the start of the block, is sent as one sequence record. Its offset
value follows the Zstandard rules with the repeat offsets rep[0..2], which are
1, 4 and 8 at every frame start and carry across blocks:

* ll > 0: off = rep[0], rep[1], rep[2] gives 1, 2, 3;
* ll = 0: off = rep[1], rep[2], rep[0] - 1 gives 1, 2, 3;
* otherwise the value is off + 3.

Where two repeat offsets are equal, the first match in the order listed gives
the value.

After the record, rep[0] is off. A new offset shifts the others down
(rep = off, rep[0], rep[1]). A repeat value moves the used offset to the front,
and value 3 with ll = 0 becomes rep = (rep[0] - 1, rep[0], rep[1]).

5.2 Records
-----------

A record of a short match is written at B5 of the match start, and one of a
chained match at B5 of the chain check that closes it. Its literal length is
the count of literals before the match start. A position adds at most one
record.

5.3 Literals
------------

Literal bytes are packed in order, eight to a beat. A beat leaves when it is
full, or at the end of a block, when the beat that ends the block has
``lit_tlast`` set. If no literal is pending at the end of a block, the beat has
``lit_tkeep`` = 0.

5.4 Blocks
----------

Each frame is cut into blocks of 32,768 bytes from its start, the last one
shorter. That is the largest block that Zstandard allows with a 32 KiB window.
No match or literal run crosses a block end: the compare limit clip(x) ends at
the block end, and a match that reaches it closes there. The block end is
marked on both streams. At the last position of a block, the record written at
that position, if any, carries BLOCK_END. Otherwise an end record carries the
literals since the last sequence. The last block of a frame also carries
FRAME_END. A continuation after a cut is coded by the rules of section 5.1 like
any other match, so that the receiver's repeat offsets stay equal to the
emitter's.

6. Clocking, reset and test
===========================

6.1 Clock
---------

There is one clock, ``clk`` at 1.0 GHz, and the register port is synchronous
to it, so the block has no clock-domain crossing. Clock gates are
``mf_clock_gate`` cells (latch-based, test enable from ``scan_en``). They gate
the byte-buffer beats, head-pointer groups, the row buffer and the counters.

The tree is built by OpenROAD's tree builder from ``BUFx12`` (LVT) cells, with
the wire model of M5. It has three parts:

* The register tree, an H-tree whose leaves drive at most 12 flops within
  30 um.
* The clock gates' tree, whose buffers drive at most 4 gates within 40 um.
  Each of the 53 gates has a tree of its own below it, with as many levels as
  the register tree, so that the gated flops are clocked level with the rest.
* The SRAM clock pins, which are taken off the tree before it is built and
  hung on the register tree, each behind a buffer of its own, so that the
  macros are clocked level with the registers that drive them. The buffer
  first taps the nearest net one level above the leaves. A macro whose clock
  then arrives more than 15 ps after the mean of its fan-in registers (fast
  corner, placement parasitics) is moved to an earlier net of the tree, and
  each move is measured and taken back if it comes out worse. From the third
  round the buffer stands three quarters of the way from the tap to the
  macro, driven by a second buffer at the tap, so that no tree net carries
  the long wire. In run E7 the twelve row-table macros ended between -20.4
  and +14.3 ps of their targets (macro 2 at +62.5 ps on its nearest tap),
  and the banks between -33.9 and +74.8 ps. Bank 5 found no earlier tap.

Every port budget counts from the mean clock arrival at the registers, and
the port registers must stay within 50 ps of it. The insertion delay by group
after the tree step of run E1 (placement parasitics, slow corner) is listed
below. These are the flow's estimates before routing.

=============================  =====  =========  =========  =========
Group                          Flops  Mean (ps)  Min (ps)   Max (ps)
=============================  =====  =========  =========  =========
All registers                  8,200  328.2      143.7      391.3
Byte-buffer slots (gated)      1,184  307.8      214.8      318.6
Head pointers (gated)          1,040  310.9      228.9      316.9
Candidate queue (gated)        825    322.4      231.8      341.2
Lane line registers            512    332.1      302.9      341.8
Emitter sequence FIFO          450    334.3      329.4      341.2
=============================  =====  =========  =========  =========

The 2,534 port registers were within 34 ps of the mean, and within 36.2 ps
after global route in run E3. The minimum of each gated group is the clock
pin of its gates, which are
clocked early by the delay of the gate and its own tree. In run F1, routed and
extracted, the mean arrival was 389.5 ps at SS and 233.4 ps at FF, and the
port registers reached 149.4 ps from the mean (``cfg_ack``), because the
router detoured the tree's upper nets and the gated slot branches spread over
the whole die. Those figures are sign-off's and are listed as misses in the
pending list.

6.2 Reset
---------

``rst_n`` is synchronous and active low. The port flops ``in_tready``,
``cfg_ack``, ``seq_tvalid`` and ``lit_tvalid`` take ``rst_n`` from its input, so
they are low from the first edge that samples it low. The rest of the block
takes a registered copy. Reset abandons every frame in progress, empties the
byte buffer, the queue and the FIFOs, and clears the row table. Stream
positions start again at 0. The register port answers from the first edge that
samples ``rst_n`` high, and the input stream only after the row-table clear.

6.3 Scan
--------

Scan shift runs at 100 MHz in mode ``shift``. Eight chains (``scan_in[7:0]``,
``scan_out[7:0]``, ``scan_en``) are stitched by location after global
placement. The ASAP7 scan flop has only an inverted output, so the chains
invert. The RTL has no asynchronous reset. ``scan_out`` is tied low and
``scan_in`` unread in the RTL, and the flow connects both.

7. Physical plan
================

7.1 Outline
-----------

The core is sized at 52% utilization, counted as synthesised standard-cell
area plus macro area over core area, with an aspect ratio of 1.6:1 long west to
east. The twenty macros take 12 x 8.36 x 33.6 + 8 x 16.72 x 84.0 = 14,606 um2.
The die and core sizes are fixed at RTL freeze from the first synthesis.

7.2 Floorplan
-------------

The plan follows the data flow west to east, with north at the top.

* West: ``in_*`` pins, the byte buffer, hash and head pointers.
* North: the twelve row-table macros in facing pairs, flush with the north
  edge of the core, tag macros nearest the tag filter.
* South: the eight banks in one row along the south edge, flush with the core
  edge, in facing pairs (MX and R180) so that each pin edge faces a channel
  with its pair.
* Return strip: between the two macro rows, 44 um tall, the byte buffer's
  lines, the return crossbar and lane line registers.
* East: the parser, FIFOs and the ``seq_*`` and ``lit_*`` pins.
* North: ``clk``, ``rst_n`` and ``scan_*`` pins over the row table, and the
  ``cfg_*`` pins east of it.

Signals route on M1 to M7, M1 to M4 are blocked over the macros, and M8 and M9
carry power.

Every flop that captures an input pin (through at most two gates) or drives
an output pin (through at most two inverters or buffers) is placed at the
free site nearest its pin and fixed before timing-driven placement, 1,373
flops in all. The byte buffer's 16 slots therefore stand in a band at the
west pins. The west pins are held to the height of the return strip, derived
from the core and the two macro masters less the 2 um halo (88.2 to 128.6 um),
and every pin group is spread at 0.5 um, so that the band (528 um2 at the
widest scan flop's width) faces the strip and its lines run east along it,
not across the bank row, where M6 is the only horizontal layer.

The strip's height is set by its horizontal tracks. It carries the byte
buffer's lines east (1,024 bits: splice 512, writer 256, current lines 256)
and the return crossbar (1,024 bank bits). M2, M4 and M6 give about 43
horizontal tracks per um after the routing reserves, so the 20.5 um strip of
runs F1 and E1 had about 880 and the global route spilled onto M6 over the
bank row. Flush with the north edge, the row table leaves the strip 44 um,
about 1,900 tracks.

The bank row is the horizontal bottleneck. In run E1 the global route used
29.5% of M5, 35.7% of M6 and 12.7% of M7 over the whole die, needed 13 extra
passes to clear its overflow. At its fifth extra pass, 388 of the 393
overflowing cells were horizontal, all over the bank row (x from 20 to 160 um,
y from 20 to 100 um). With the strip at 44 um (run E3), 74 cells overflowed at
the fifth extra pass, in the packed west band and over the abutted bank pair
1 and 2, where read data from the lower read pins ran along M6.

7.3 Power
---------

The grid has M1 and M2 rails, straps on M5 to M7 and straps on M8 and M9,
whose M9 straps are the supply pins. Its sizes are set by the current of the
row-table macros, which draw more than half of the block's power from a
narrow row. The static drop limit is 3% of the 0.7 V supply that the drop
analysis uses, which is 21 mV per rail.

7.3.1 Current
~~~~~~~~~~~~~

The drop analysis takes the workload power with 1.2 mW added per window bank
and 0.6 mW per row-table macro. Run F1 gave 131.2 mW in all, or 187 mA per
rail. The share of each group is listed below (run F1, sign-off power).

==================  ==========  =========  ============  ====================
Group               Power (mW)  Current    Footprint     Current density
==================  ==========  =========  ============  ====================
Row-table macros    73.5        105 mA     12 x 281 um2  31 uA/um2
Window banks        32.3        46 mA      8 x 1404 um2  4.1 uA/um2
Standard cells      25.4        36 mA      rest of core  about 1.3 uA/um2
Total               131.2       187 mA
==================  ==========  =========  ============  ====================

A row-table macro draws 8.8 mA, and one facing pair draws
17.5 mA from a footprint of 16.7 x 33.6 um.

7.3.2 Feed points
~~~~~~~~~~~~~~~~~

The block is fed from the chip's bumps, one per rail on a 50 um lattice
centred on the die, which gives 24 bumps per rail and 7.8 mA per bump on
average. The bumps next to the row table carry about twice that (14.8 mA on
the worst M9 segment of run F1). Each bump is moved onto the centre line of
the nearest M9 strap of its rail. A bump is about 16 um across, so the drop
analysis feeds it at four points along that strap, 3.6 um apart (at -5.4,
-1.8, 1.8 and 5.4 um from the lattice point). The bump pitch stays 50 um per
rail. The points are written into the sign-off configuration by
``scripts/feed_points.tcl`` from the floorplan database, and must be
regenerated whenever the M9 straps move.

7.3.3 Drop in run F1
~~~~~~~~~~~~~~~~~~~~

Run F1 (commit 7758619) used the kit's usual straps (M5 0.120 um and M6
0.288 um at 10.8 um) with M7 0.544 um at 21.6 um and M8 and M9 1.6 um at
16.2 um, fed at one point per bump. Sign-off read 8.93% (62.5 mV) on VDD and
12.49% (87.4 mV) on VSS. The worst VSS pin was row-table macro 5 and the
worst VDD pin a clock buffer in the channel between two row-table pairs.

The drop was split by level in the estimate of section 7.3.6, which makes
one group of layers ideal at a time. The worst drop that remains is listed
below.

===================================  ========  ========
Layers made ideal                    VDD (mV)  VSS (mV)
===================================  ========  ========
None (sign-off, run F1)              62.5      87.4
M8, M9, V7 and V8                    29.4      32.1
M5 to M7, V5 and V6                  14.7      37.4
Both groups                          10.1      7.6
M6 alone                             39.0      56.2
===================================  ========  ========

Three causes stand out:

* M8 and M9 were too sparse. Straps of 1.6 um at 16.2 um form a sheet of
  about 4 ohm/sq per rail in each direction, so a bump's current spread
  across tens of millivolts before it reached M7.
* M6 carried each row-table pair's current sideways to an M7 strap up to
  10 um away. A 0.288 um strap has 1.3 ohm/um, and the M6 to M7 level had
  only 180 connections per rail, the busiest carrying 6.0 mA.
* VSS lost more than VDD because of where its bumps fell. Every VDD bump
  sat within 1.9 um of a VDD M8 strap, but the VSS bumps were 0.9 to 5.1 um
  from the nearest VSS M8 strap, so VSS current ran further along M9. At
  y = 107.89 um, 14.8 mA of the row table's VSS current ran 11 um up one M9
  strap (0.25 ohm/um) to the VSS M8 strap over the macros, which alone costs
  about 40 mV. The busiest VDD M9 segment carried 7.3 mA.

7.3.4 Grid
~~~~~~~~~~

The 21 mV limit is shared out as follows, with 2 mV held back for the
difference between the estimate and a rebuilt design.

==========================================  ==========
Part of the path                            Budget
==========================================  ==========
M9, M8 and the V7 and V8 arrays             8 mV
M7, M6, M5 and the V5 and V6 arrays         7 mV
Rails and the M2 to M5 via stacks           4 mV
Reserve                                     2 mV
==========================================  ==========

The straps are listed below. Pitches are per rail, and every strap has its
partner of the other rail beside it at the stated gap.

=====  ==========  ========  =====  ==========================  ==============
Layer  Width (um)  Gap (um)  Pitch  Placed over                 Sheet per rail
=====  ==========  ========  =====  ==========================  ==============
M1/M2  0.018       rails     0.54   core rows                   rails
M5     0.120       0.072     3.6    core                        14 ohm/sq
M5     0.120       0.072     2.16   each macro                  8.3 ohm/sq
M6     0.288       0.096     10.8   core and window banks       14 ohm/sq
M6     0.288       0.096     5.4    each row-table macro        7.1 ohm/sq
M7     0.544       0.160     10.8   core                        8.0 ohm/sq
M7     0.544       0.160     one    each row-table macro        local
M8     1.800       1.200     6.0    core                        1.3 ohm/sq
M9     1.800       1.200     6.0    core                        1.3 ohm/sq
=====  ==========  ========  =====  ==========================  ==============

Sheet resistance per rail is the layer's resistance per square times pitch
over width, with 0.463, 0.380 and 0.401 ohm/sq on M5, M6 and M7 to M9. The
choices follow from the current:

* M8 and M9 carry no signals, so they are made as dense as the deck allows.
  The width of 1.8 um stays below the 2.0 um maximum and the two-cut rule
  from 1.805 um, and the gap of 1.2 um clears the 1.0 um spacing of wide
  metal. The deck has no density rule on M8 or M9. A 16 um bump then covers
  two or three M8 crossings of its own rail, which removes the VSS penalty of
  run F1.
* M7 at 10.8 um puts at least one strap of each rail over most row-table
  pairs, and M8 at 6.0 um ties it down every 6 um.
* M6 keeps the core pitch of 10.8 um over the window banks, because it is the
  only horizontal signal layer that crosses the bank row. The row-table
  macros get M6 straps at 5.4 um from their own macro grid, six per rail and
  macro, which carry the macro current to M7 over at most 5.4 um.
* pdngen keeps each macro grid out of the halo of the macro beside it, so in
  the abutted row-table pairs these M6 straps stop 2 to 3 um short of the
  shared edge, and the core M7 straps, which do not follow the macros, can
  miss them. Each row-table macro therefore carries its own M7 pair, 4.0 um
  from its lower-left corner, tied to its M6 straps and to the M8 straps
  above by six via arrays per rail. The core M7 straps are cut where they
  cross a row-table macro.
* M5 at 3.6 um is set by the standard-cell rails in the 8 um channels
  between row-table macros. The macro keep-out removes the straps near the
  macros, so at 10.8 or 5.4 um a channel row could be 5.5 um from its only
  strap.

The via arrays are those of pdngen, with a cut pitch of 0.078 um between M6
and M7 (4 x 7 cuts, 46 nm apart, above the deck's 45 nm) and 0.114 um between
M8 and M9 (16 x 16 cuts).

7.3.5 Track cost
~~~~~~~~~~~~~~~~

A strap blocks the tracks it covers and those within the wide-metal spacing
of 0.072 um on either side. The cost of each pair of straps is listed below.

=====  ============  ================  ============  ======================
Layer  Track pitch   Tracks per pair   Run F1        This grid
=====  ============  ================  ============  ======================
M5     0.048 um      10                4.4%          13.3%
M6     0.064 um      13                7.7%          7.7% (15.4% on tables)
M7     0.064 um      22                6.5%          13.0%
=====  ============  ================  ============  ======================

Run F1's global route used 22.3% of M5, 32.4% of M6 and 7.9% of M7, so M7
takes its share easily. M5 loses 9 points, also in the bank channels and the
return strip, where the routing is already congested, and M6 loses 8 points
over the row-table row only. Each
M2 to M5 stack also puts a landing pad on M3 and M4 under its M5 strap.
Whether the router still closes there has not been run.

7.3.6 Estimate
~~~~~~~~~~~~~~

The grid was sized with OpenROAD's analyze_power_grid on run F1's
global-route database, with the grid ripped up and rebuilt from the
candidate script, run F1's instance power, the macro power above, the feed
points of the sign-off configuration and sign-off's layer resistances
(ohm/sq: M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.380, M7 to
M9 0.401; ohm per cut: V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3).
With run F1's grid and feed points it gave 8.94% and 12.49%, against
sign-off's 8.93% and 12.49%. The figures below are estimates, not sign-off.
They rest on run F1's placement and power and on the typical-only macro
models.

=========================================================  =======  =======
Grid                                                       VDD      VSS
=========================================================  =======  =======
Run F1, sign-off                                           8.93%    12.49%
Run F1 grid, estimate, one point per bump                  8.94%    12.49%
Run F1 grid, four points per bump                          7.31%    7.58%
M6 at 5.4 um over the whole core                           1.85%    1.96%
Row-table M6 at 5.4 um, no row-table M7                    (a)      (a)
Row-table M7 pairs, row-table M6 at 10.8 um                2.49%    2.42%
This grid                                                  1.89%    2.11%
=========================================================  =======  =======

(a) Not analysable, because row-table macros 0, 3, 8 and 11 had no
connection to M7.

The worst pins of this grid are a row-table clock buffer at the north edge of
the row table (13.3 mV on VDD) and a cell in the channel east of row-table
macro 5 (14.7 mV on VSS). Both rails stay under 18.9 mV, the 21 mV limit less
the 2 mV reserve. Sign-off on a rebuilt design has not been run, and the
routing cost of the grid was judged at global route only (section 7.2).
