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
crossbar meets the macro setup directly. Both changes serve the latency from
the beat of byte x+16 (section 3.3).

3.2 Bank latency
----------------

The bank latency counts from the bank request register (loaded at the end of
B0) to the lane data register (loaded at the end of B3). It is 3 cycles for
every bank, because every bank output passes the same return crossbar into the
same registers. The limit is 4 cycles, equal for all banks.

3.3 Match latency
-----------------

The match latency of a match of up to 16 bytes at x counts from the edge that
accepts its completing beat, taken as edge 0, to the first edge that samples
the match's sequence record valid on ``seq_tdata``. The completing beat carries
the first byte that differs, byte x+L for a match of L bytes, or the frame's or
the block's last byte for a match that ends there. The limit is 16 cycles with
the outputs always ready and the block otherwise idle. The block does not meet
it.

B0 issues position x only when byte x+16 (or the frame's last byte) is in the
byte buffer (section 3.4), whatever the length of the match, because every lane
compares 17 bytes. The pipeline therefore fixes the latency from the beat that
carries byte x+16, derived below, and every cycle that passes between the
completing beat and that beat adds to the match latency. At a frame start with
beats 0, 1 and 2 accepted back to back, a match at position 7 whose first
differing byte is in beat 1 has its record sampled 17 cycles after beat 1.
While the source pauses after the completing beat the record waits for the
beat of byte x+16, so the match latency has no bound. Meeting the limit would
need B0 to issue a position before byte x+16 is present and the lanes to
decide their lengths on the bytes present, which this pipeline does not do.

From the edge that accepts the beat carrying byte x+16 (or the frame's last
byte), taken as edge 0, the record is sampled at edge 16 at the latest. With
the block otherwise idle, every position made issuable by an earlier beat has
left B0.

Mid-frame, the accepting beat releases at most 8 positions that can start a
match. Their front half is done, because their hash bytes arrived with an
earlier beat. The first is issued at edge 1 and the eighth at edge 8. It leaves
B5 at edge 13, and its record is sampled at edge 14.

At a frame start the front half has not run, and the first two beats release no
position at B0. With beats 0, 1 and 2 accepted back to back at edges 0, 1 and 2,
position 0 leaves F0 at edge 1 and position 7 at edge 8. Position 7 leaves B0
at edge 12 and B5 at edge 17, and its record is sampled at edge 18, that is,
16 cycles after beat 2. This is the worst case from the beat of byte x+16, and
one more stage anywhere would raise it above 16.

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

1. Lane 0 (repeat), granted unless the line writer is urgent and needs one of
   its banks. It is then dropped and counted in DROPPED.
2. The line writer: the oldest unwritten line Lw, requested by every position
   x with Lw < line(x), to its bank. When refused it asks again at the next
   position. It is urgent when line(x) - Lw is 4 or more, and an urgent writer
   is never refused.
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

Repeat offsets that change from match to match can follow x and hold the
writer's bank for good, and an offset that then stays the same can keep the
writer at that lag, with lane 0 dropped once a line. The writer's bank is
therefore taken from the repeat lane once line(x) - Lw reaches 4, which bounds
the lag at B0 to four lines. The buffer then holds at most Lw two cycles ago up
to line(x) + 1, which is seven lines, so the beat that carries byte x+16 always
has a free slot and B0 never waits for the writer. With seven lines behind, the
buffer would be full of unwritten lines and no position could issue, so the
bound must stay below that. The repeat lane loses at most one position in 16 to
the writer, and a chained match that loses its repeat lane closes at the bytes
already verified.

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
``mf_clock_gate`` cells (latch-based, test enable from ``scan_en``). The 53
gates serve the 16 byte-buffer beat slots, the 16 head-pointer groups, 15
candidate-queue entries, the row buffer and 5 counters.

The tree is built by OpenROAD's tree builder from ``BUFx12`` (LVT) cells, with
the wire model of M5. Leaf clusters hold at most 12 registers within 30 um,
gate clusters at most 4 gates within 40 um, and the levels are balanced so that
the gated registers are clocked level with the rest. The SRAM clock pins are
taken off the clock net before the tree is built and hung on the register tree
afterwards, each macro behind a buffer of its own. The buffer first taps the
nearest net one level above the leaves. A macro whose clock then arrives more
than 15 ps after the mean of its fan-in registers (fast corner, placement
parasitics) is moved to an earlier net of the tree, and each move is measured
and taken back if it comes out worse. From the third round the buffer stands
three quarters of the way from the tap to the macro, driven by a second buffer
at the tap, so that no tree net carries the long wire. A leaf that clocks
only registers, on the register tree or behind a clock gate (the tree
builder's dummy loads aside), and whose sinks spread over 35 um (half
perimeter) is then cut
at its widest gaps into parts of at most 30 um, the clustering's diameter;
each part away from the leaf buffer gets a copy of that buffer, driven from
the same net, at its centroid. The threshold-voltage round of the ECO stage
then moves the buffers of late port-register branches to SLVT.

The tree of run E13 was counted from its final netlist. The ``clk`` pin drives
two branches, which are listed below with the trees of the clock gates.

==========================  =======  =============================================  ==============
Part                        Buffers  Structure                                      Sinks
==========================  =======  =============================================  ==============
Register branch             422      delay and root buffer, H-tree levels of 1, 2,  4,413 registers
                                     4, 8 and 32 buffers, 373 leaves of 2 to 12
                                     registers (11.8 on average)
Gate branch                 25       3 upper buffers, 9 delay buffers, 13 leaves    53 clock gates
Slot and head-group trees   288      a root and 8 leaves under each of 32 gates     2,192 registers
Queue and counter trees     100      a root and 4 leaves under each of 20 gates     970 registers
Row-buffer tree             39       4 levels (1, 2, 4 and 32 buffers)              384 registers
Macro clock buffers         27       20 buffers, 7 of them behind a second buffer   32 macro pins
==========================  =======  =============================================  ==============

The 901 buffers are ``BUFx12`` (17 of them in SLVT), and 484 dummy loads
balance the branches. Registers are seven to nine stages from the pin,
counting the clock gate as a stage (4,413 ungated registers at eight stages,
bar two at seven), and the macro clock pins five to eight stages.

Every port budget counts from the mean clock arrival at the registers, and the
port registers must stay within 50 ps of it. The insertion delay by group was
measured on run E13's final database, routed and extracted, in one OpenROAD
session for each corner with sign-off's parasitics of that run and the
functional SDC. The arrival of a register is the mean of its early and late
arrival, as the SDC procedures of sign-off take it. The results are listed
below, in ps.

==============================  =====  =====================  =====================
Group                           Flops  SS mean (min, max)     FF mean (min, max)
==============================  =====  =====================  =====================
All registers                   7,959  338.1 (285.4, 404.7)   206.8 (167.6, 265.7)
Port registers                  2,543  (299.0, 378.7)         (174.6, 251.8)
Byte-buffer slots (gated)       1,168  364.9 (344.2, 373.4)   228.8 (192.5, 239.2)
Head pointers (gated)           1,024  306.8 (285.4, 345.7)   179.6 (167.6, 198.7)
Candidate queue                 810    345.7 (331.8, 362.9)   201.8 (191.7, 215.2)
Counters (gated)                160    323.8 (321.2, 329.4)   187.1 (185.4, 189.7)
Row buffer                      400    316.0 (308.6, 327.0)   179.1 (172.1, 194.7)
Lane line registers             512    363.8 (328.1, 404.2)   233.0 (204.3, 265.5)
Emitter sequence side           515    317.9 (310.7, 351.7)   194.4 (187.6, 219.4)
==============================  =====  =====================  =====================

The spread over all registers was 119.3 ps at SS and 98.1 ps at FF, and the
means agree with sign-off's (338.1 and 206.8 ps). The port registers lay from
39.1 ps before to 40.5 ps after the mean at SS and from 32.2 ps before to 45.0
ps after it at FF. Sign-off gave +40.5, +42.9 and +45.0 ps at SS, TT and FF,
all at ``u_ingress.in_tready``, with none of the 2,543 port registers beyond
50 ps. The latest register at both corners is ``u_tag_filter.lookup_pos[6]``,
which is not a port register. The byte-buffer slots and lane lines arrive
later than the mean (by 26.8 and 25.7 ps on average at SS) and the head
pointers earlier (by 31.3 ps).

The macro clock pins arrived at 266.8 to 330.0 ps at SS for the row-table
macros and 254.0 to 415.0 ps for the banks (164.4 to 212.0 and 157.2 to 276.0
ps at FF). The offset of each macro from the mean of its own fan-in registers
was not measured on run E13. Clock slew at the register clock pins was 44.0 ps
at TT in sign-off (56.6 ps at SS and 39.3 ps at FF, measured), within the 60 ps
limit. At the macro clock pins it reaches 194.4 ps at SS (row-table macro 1,
``rclk``), which sign-off's clock-slew item does not judge and the macro views
give at the typical corner only.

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
east. The twenty macros take 12 x 8.36 x 33.6 + 8 x 16.72 x 84.0 = 14,606.6
um2, and the synthesis of run F2 gave 7,251.4 um2 of cells, so the core needs
(7,251.4 + 14,606.6) / 0.52 = 42,034 um2. Its height, sqrt(42,034 / 1.6) =
162.1 um, is rounded to pairs of 0.27 um rows, which gives 162.00 um (600 rows)
and puts VSS on both outer rails. The width is rounded to the 0.054 um site,
which gives 259.47 um. A margin of 2.16 um (eight rows) on each side makes the
die 263.79 x 166.32 um. The die and core sizes are fixed at RTL freeze, and
the flow settings give them outright, so a later netlist cannot change them.

Run E13 holds 69,613 standard cells (fillers, taps and row ends aside) with
8,828 um2 of area, against 60,989 cells after synthesis. Among them are 7,733
hold buffers and the 1,385 cells of the clock tree.

7.2 Floorplan
-------------

The plan follows the data flow west to east, with north at the top.

* West: ``in_*`` pins, the byte buffer, hash and head pointers.
* North: the twelve row-table macros in facing pairs, flush with the north
  edge of the core, tag macros nearest the tag filter.
* South: the eight banks in one row along the south edge, flush with the core
  edge, in facing pairs (MX and R180) so that each pin edge faces a channel
  with its pair.
* Return strip: between the two macro rows, the byte buffer's lines, the
  return crossbar and lane line registers.
* East: the parser, FIFOs and the ``seq_*`` and ``lit_*`` pins.
* North: ``clk``, ``rst_n`` and ``scan_*`` pins over the row table, and the
  ``cfg_*`` pins east of it.

Signals route on M1 to M7, M1 to M4 are blocked over the macros, and M8 and M9
carry power. Every macro has a keep-out of 2 um in which the placement rows
are cut. From global route to the last route of the ECO stage, M2 is also
blocked one M2 pitch (36 nm) above each macro's top edge and below its
bottom edge, so that no via from M2 puts an M3 pad within spacing of the
macro's M3 obstruction (design review, W9). The macro rows of run E13 are listed below. Both start at x = 32.994
um, where the bank row is centred in the core and snapped to the site.

=================  ==================  ==================  ================================
Row                x (um)              y (um)              Pairs
=================  ==================  ==================  ================================
Window banks       32.994 to 230.754   2.184 to 86.184     (0, 1), (2, 3), (4, 5), (6, 7)
Row-table macros   32.994 to 205.314   130.488 to 164.088  (2, 8), (3, 9), (4, 10), (5, 11),
                                                           (0, 6), (1, 7)
=================  ==================  ==================  ================================

The members of a pair face each other across a channel, and neighbouring pairs
abut. The sizes of the strip and the channels are compared below with the
routing tracks that remain once the global router's reserves and the tracks
under the supply rails and straps are taken off. The table gives the tracks
per um.

=========  =====  ==========  ========  ============  ===========
Direction  Layer  Pitch (um)  Reserve   Under supply  Tracks/um
=========  =====  ==========  ========  ============  ===========
West-east  M2     0.036       40%       2 of 15       14.4
West-east  M4     0.048       20%                     16.7
West-east  M6     0.064       20%       7.7%          11.5
North      M3     0.036       30%                     19.4
North      M5     0.048       20%       13.3%         14.4
North      M7     0.064       20%       13.0%         10.9
=========  =====  ==========  ========  ============  ===========

The horizontal layers thus give 42.6 tracks per um and the vertical ones 44.7.
The sizes derived from them are listed below.

==================  =========  ======  =========================================================
Space               Width      Tracks  Carries
==================  =========  ======  =========================================================
Return strip        44.30 um   1,887   the return crossbar (1,024 bank bits) and the byte
                                       buffer's lines east (1,024 bits: splice 512, writer 256,
                                       current lines 256, about 900 of them at the west end)
Bank channel        16.00 um   715     the 534 signal pins of a bank pair (267 each)
Row-table channel   12.00 um   536     the 420 signal pins of a row-table pair (210 each)
==================  =========  ======  =========================================================

Where the crossbar and the byte buffer's lines run side by side, about 1,920
bits meet 1,887 tracks, so the strip takes the whole height between the macro
rows, with 40.0 um of placement rows inside the keep-outs. A strip of 20.5 um (runs F1 and E1) had
about 880 tracks, and its global route spilled onto M6 over the bank row,
where M6 is the only horizontal layer. In run E1 the global route used 29.5%
of M5, 35.7% of M6 and 12.7% of M7 over the whole die and needed 13 extra
passes to clear its overflow. At its fifth extra pass, 388 of the 393
overflowing cells were horizontal, all over the bank row. Flush with the north
edge, the row table leaves the strip its present height. The bank channels
keep about 12 um of rows and the row-table channels about 8 um.

Every flop that captures an input pin (through at most two gates) or drives
an output pin (through at most two inverters or buffers) is placed at the
free site nearest its pin and fixed before timing-driven placement, 1,373
flops in all. The byte buffer's 16 slots therefore stand in a band at the
west pins. The west pins are held to the height of the return strip, derived
from the core and the two macro masters less the 2 um keep-out (88.16 to
128.56 um), and every pin group is spread at 0.5 um (0.528 um on the track
grid), so that the band (528 um2 at the widest scan flop's width) faces the
strip and its lines run east along it, not across the bank row.

Run E13's database is run F2's routing after the ECO stage. Run F2's global
route cleared its overflow at the 15th extra pass, and its detailed route
ended with no violation after nine passes. Sign-off found no routing violation
in run E13. The wire per layer is listed below (sign-off, run E13).

=====  ===========
Layer  Wire (mm)
=====  ===========
M2     105.5
M3     175.1
M4     165.0
M5     104.9
M6     157.6
M7     31.7
Total  739.9
=====  ===========

7.3 Power
---------

The grid has M1 and M2 rails, straps on M5 to M7 and straps on M8 and M9,
whose M9 straps are the supply pins. Its sizes are set by the current of the
row-table macros, which draw more than half of the block's power from a
narrow row. The static drop limit is 3% of the 0.7 V supply that the drop
analysis uses, which is 21 mV per rail.

7.3.1 Current
~~~~~~~~~~~~~

The drop analysis takes the workload power at the typical corner with 1.2 mW
added per window bank and 0.6 mW per row-table macro. Run E13 gave 129.5 mW in
all, or 185 mA per rail. The share of each group is listed below (run E13,
sign-off power).

==================  ==========  =========  ============  ====================
Group               Power (mW)  Current    Footprint     Current density
==================  ==========  =========  ============  ====================
Row-table macros    73.5        105 mA     12 x 281 um2  31 uA/um2
Window banks        32.3        46 mA      8 x 1404 um2  4.1 uA/um2
Standard cells      23.6        34 mA      27,428 um2    1.2 uA/um2
Total               129.5       185 mA
==================  ==========  =========  ============  ====================

A row-table macro draws 8.8 mA, and one facing pair draws 17.5 mA from a
footprint of 16.7 x 33.6 um.

7.3.2 Feed points
~~~~~~~~~~~~~~~~~

The block is fed from the chip's bumps, one per rail on a 50 um lattice
centred on the die, which gives 24 bumps per rail in 4 rows and 6 columns and
7.7 mA per bump on average. Each bump is moved onto the centre line of the
nearest M9 strap of its rail, so its columns stand 48 or 54 um apart. A bump
is about 16 um across, so the drop analysis feeds it at four points along that
strap, 3.6 um apart (at -5.4, -1.8, 1.8 and 5.4 um from the lattice point),
kept 0.9 um inside the strap ends. The bump pitch stays 50 um per rail. The
points are written into the sign-off configuration by
``scripts/feed_points.tcl`` from the floorplan database, and must be
regenerated whenever the M9 straps move. In run E13 all 96 points of each rail
lie on M9 straps of that rail. The largest current in one segment of the grid
was 5.1 mA on either rail (sign-off's IR analysis).

7.3.3 Grid
~~~~~~~~~~

The 21 mV limit is shared out as follows, with 2 mV held back for the
difference between the sizing estimate and a rebuilt design.

==========================================  ==========
Part of the path                            Budget
==========================================  ==========
M9, M8 and the V7 and V8 arrays             8 mV
M7, M6, M5 and the V5 and V6 arrays         7 mV
Rails and the M2 to M5 via stacks           4 mV
Reserve                                     2 mV
==========================================  ==========

The straps are listed below, as drawn in run E13. Pitches are per rail, and
every strap has its partner of the other rail beside it at the stated gap.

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
``VSS`` straps of M9 stand at x = 3.16 + 6.0k um (44 straps) and the ``VDD``
straps at x = 6.16 + 6.0k um (43), and M8 follows the same offsets in y (27
straps per rail). The choices follow from the current:

* M8 and M9 carry no signals, so they are made as dense as the deck allows.
  The width of 1.8 um stays below the 2.0 um maximum and the two-cut rule
  from 1.805 um, and the gap of 1.2 um clears the 1.0 um spacing of wide
  metal. The deck has no density rule on M8 or M9. A 16 um bump then covers
  two or three M8 crossings of its own rail, whichever strap it lands on.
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
* M5 at 3.6 um is set by the standard-cell rails in the 8 um of rows in the
  channels between row-table macros. The macro keep-out removes the straps
  near the macros, so at 10.8 or 5.4 um a channel row could be 5.5 um from
  its only strap.

The via arrays are those of pdngen, with a cut pitch of 0.078 um between M6
and M7 (4 x 7 cuts, 46 nm apart, above the deck's 45 nm) and 0.114 um between
M8 and M9 (16 x 16 cuts).

7.3.4 Track cost
~~~~~~~~~~~~~~~~

A strap blocks the tracks it covers and those within the wide-metal spacing
of 0.072 um on either side. The cost of each pair of straps is listed below.

=====  ============  ================  ======================
Layer  Track pitch   Tracks per pair   Share of the layer
=====  ============  ================  ======================
M5     0.048 um      10                13.3%
M6     0.064 um      13                7.7% (15.4% on tables)
M7     0.064 um      22                13.0%
=====  ============  ================  ======================

These shares enter the track counts of section 7.2. Each M2 to M5 stack also
puts a landing pad on M3 and M4 under its M5 strap. The grid was routed over
without violations in runs F2 and E13.

7.3.5 Drop
~~~~~~~~~~

Sign-off of run E13 measured the static drop with the feed points of section
7.3.2 and the current of section 7.3.1. The drops are listed below, with the
sizing estimate of the same grid. Both rest on the typical-only macro models
and are estimates.

====  ======================  =====================  ===================================================
Rail  Run E13, sign-off       Sizing estimate        Worst place in run E13
====  ======================  =====================  ===================================================
VDD   1.92% (13.4 mV)         1.89%                  (77.0, 162.3) um, top row of the channel of
                                                     row-table pair (3, 9), beside a row-buffer clock
                                                     leaf
VSS   2.30% (16.1 mV)         2.11%                  (130.0, 161.5) um, top row of the channel of
                                                     row-table pair (5, 11)
====  ======================  =====================  ===================================================

Both rails stay under 18.9 mV, the 21 mV limit less the 2 mV reserve. The mean
drop was 2.63 mV on VDD and 2.66 mV on VSS. The split of run E13's drop over
the parts of the path in section 7.3.3 was not measured.

The grid was sized with OpenROAD's analyze_power_grid on run F1's global-route
database, with the grid ripped up and rebuilt from the candidate script, run
F1's instance power, the macro power above, the feed points of the sign-off
configuration and sign-off's layer resistances (ohm/sq: M1 1.268, M2 0.832, M3
0.654, M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401, and ohm per cut: V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3). With run F1's grid and feed
points it gave 8.94% and 12.49%, against sign-off's 8.93% and 12.49%. The
candidates are listed below.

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

Run F1 had M8 and M9 straps of 1.6 um at 16.2 um, with M7 0.544 um at 21.6 um
and one feed point per bump. Making one group of layers ideal at a time showed
where its drop arose, as listed below.

===================================  ========  ========
Layers made ideal                    VDD (mV)  VSS (mV)
===================================  ========  ========
None (sign-off, run F1)              62.5      87.4
M8, M9, V7 and V8                    29.4      32.1
M5 to M7, V5 and V6                  14.7      37.4
Both groups                          10.1      7.6
M6 alone                             39.0      56.2
===================================  ========  ========

M8 and M9 at that density formed a sheet of about 4 ohm/sq per rail, M6
carried each row-table pair's current sideways to an M7 strap up to 10 um
away over only 180 connections per rail, and the VSS bumps fell up to 5.1 um
from the nearest VSS M8 strap, so that 14.8 mA of row-table current ran 11 um
along one M9 strap. The present grid answers these with M8 and M9 at 6.0 um,
row-table M6 at 5.4 um with M7 pairs of their own, and four feed points per
bump.
