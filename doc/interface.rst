.. ===========================================================================
.. interface.rst : ports, registers and stream formats
.. ===========================================================================

==================================
Sandperch-MF interface: datasheet
==================================

1. Ports
========

Every input is captured in a flop and every output is driven from a flop. The
only logic between a pin and its register is the handshake enable of the input
stream, which gates the byte-buffer clock. The ports are listed below with
their edge and their timing budget in mode ``func``, counted from the mean
clock arrival at the registers.

==================  =====  ===  ====  =====================================================
Port                Width  Dir  Edge  Function
==================  =====  ===  ====  =====================================================
``clk``             1      in   N     1.0 GHz clock
``rst_n``           1      in   N     synchronous reset, active low, 500 ps
``in_tdata``        64     in   W     input bytes, byte k in bits 8k+7:8k, 550 ps
``in_tkeep``        8      in   W     valid bytes, 550 ps
``in_tlast``        1      in   W     last beat of a frame, 550 ps
``in_tvalid``       1      in   W     550 ps
``in_tready``       1      out  W     550 ps
``seq_tdata``       64     out  E     sequence record, 400 ps
``seq_tlast``       1      out  E     last record of a block, 400 ps
``seq_tvalid``      1      out  E     400 ps
``seq_tready``      1      in   E     400 ps
``lit_tdata``       64     out  E     literal bytes, 400 ps
``lit_tkeep``       8      out  E     valid literal bytes, 400 ps
``lit_tlast``       1      out  E     last literal beat of a block, 400 ps
``lit_tvalid``      1      out  E     400 ps
``lit_tready``      1      in   E     400 ps
``cfg_req``         1      in   N     register request, 500 ps
``cfg_we``          1      in   N     write when 1, read when 0, 500 ps
``cfg_addr``        8      in   N     byte address, 500 ps
``cfg_wdata``       32     in   N     write data, 500 ps
``cfg_ack``         1      out  N     acknowledge, 500 ps
``cfg_rdata``       32     out  N     read data, valid with ``cfg_ack``, 500 ps
``scan_en``         1      in   N     scan shift enable, 0 in function
``scan_in``         8      in   N     scan chain inputs
``scan_out``        8      out  N     scan chain outputs
==================  =====  ===  ====  =====================================================

2. Input stream
===============

A transfer takes place at an edge that samples ``in_tvalid`` and ``in_tready``
both high. ``in_tkeep`` is all ones except on a beat with ``in_tlast``, where
it is a non-zero run of ones from bit 0. A frame is the run of beats up to and
including one with ``in_tlast``. The bytes of that beat beyond its
``in_tkeep`` are ignored, and the next beat starts a new frame. A beat that
breaks these rules gives undefined output for its frame and the next.

``in_tready`` stays low for at least 128 cycles after reset, while the row table
is cleared. Afterwards it is low while all 16 beat slots of the byte buffer
are full, and for at most three cycles after slots free.

3. Output streams
=================

3.1 Sequence records
--------------------

Each transfer on ``seq_tdata`` is one record, in the format below. A record
with a match length of 0 is an end record. It closes a block whose last
position has no record of its own, and carries the literals since the last
match, which may be none.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
15:0     LIT_LEN         literals before the match, or trailing literals of an end record, 0 to 32,768
31:16    MATCH_LEN       match length, 4 to 32,768, or 0 in an end record
47:32    OFFSET_VALUE    Zstandard offset value: 1 to 3 repeat, or offset + 3; 0 in an end record
48       BLOCK_END       last record of a block; equals ``seq_tlast``
49       FRAME_END       last record of a frame
63:50    0
=======  ==============  =========================================================

Every block ends with one record that has BLOCK_END set. The receiver rebuilds
a block by taking, for each record, LIT_LEN bytes from the literal stream and
then MATCH_LEN bytes copied from OFFSET_VALUE as the Zstandard rules of the
block specification (section 5.1) decode it. The repeat offsets are 1, 4 and 8
at each frame start and carry across blocks.

3.2 Literal beats
-----------------

Literal bytes fill ``lit_tdata`` from byte 0, with ``lit_tkeep`` a run of ones
from bit 0. Only the beat with ``lit_tlast``, which ends a block, may be short.
A beat that the block's last position fills carries ``lit_tlast`` itself.
Otherwise the beat with ``lit_tlast`` holds the literals after the last full
beat, and has ``lit_tkeep`` = 0 when there are none. Each block therefore gives
exactly one beat with ``lit_tlast``. The two streams are independent: neither
waits for the other beyond the block's output FIFO space.

3.3 Ordering
------------

Records and literal beats leave in stream order within each port. The order in
which the two ports present the parts of one block is free. The outputs are the
same for any input and output timing, because every decision inside the block
follows from the sequence of positions alone.

4. Register port
================

4.1 Protocol
------------

A request is taken at every edge that samples ``cfg_req`` high, with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` sampled at the same edge. It is
answered at the next edge by ``cfg_ack`` high for one cycle, with
``cfg_rdata``, which holds the register's value before that edge for a read and
for a write alike. A write takes effect at the edge that acknowledges it. A
request may be taken at every edge. Addresses that section 4.2 does not list,
including those that are not a multiple of 4, are unmapped. They read as 0,
ignore writes and are acknowledged.

A request sampled at an edge at which ``rst_n`` is low is void and gets no
acknowledge. If ``rst_n`` is low at the edge that would acknowledge it, the
request is lost, and a write it carried may or may not take effect before the
registers return to their reset values.

4.2 Registers
-------------

The registers are listed below. Addresses are byte addresses, and every
register is 32 bits wide.

=======  ==========  ====  ===========  =====================================================================
Addr     Name        Type  Reset        Contents
=======  ==========  ====  ===========  =====================================================================
0x00     ID          RO    0x534D010L   bits 3:0 are LANES
0x04     CONTROL     RW    0x0000000F   bits 3:0 WINDOW_LOG; other bits read 0
0x08     STATUS      RO    0            bit 0 READY (row table clear), bit 1 IDLE
0x10     POSITIONS   RW    0            positions that left B5
0x14     LITERALS    RW    0            literal bytes that left B5, including those that wait in the packer
0x18     MATCHES     RW    0            sequence records with a match
0x1C     DROPPED     RW    0            lanes refused by bank arbitration
0x20     FRAMES      RW    0            records with FRAME_END
=======  ==========  ====  ===========  =====================================================================

WINDOW_LOG limits the offsets of a frame to 2^WINDOW_LOG for values below 15,
and to 32,752 otherwise. Blocks stay 32,768 bytes whatever its value, so the
frame header must declare a window of at least 32 KiB, or the frame's size if
that is smaller. A write takes effect for each frame whose first position
enters F0 after the acknowledging edge. A frame already started keeps the value
it started with. A frame whose first beat is accepted before the write may
still be waiting for F0, so software writes CONTROL while STATUS.IDLE is 1 and
before the first beat of the frame that is to use the new value.

IDLE is 1 when no position is in the pipeline, the byte buffer holds no
position that is waiting for issue, and both output FIFOs are empty. Literal
bytes that wait in the packer for the rest of their beat do not count.

The counters are 32 bits and wrap. A write loads the written value. When a
write and an increment meet at one edge, the write wins and the increment is
lost. A read returns the value before the edge that acknowledges it.

5. Reset
========

Reset is the only reset of the block's single clock domain. At the first edge
that samples ``rst_n`` low, ``in_tready``, ``cfg_ack``, ``seq_tvalid`` and
``lit_tvalid`` fall. One such edge is a full reset. A transfer completed at
that edge on any port is void: an input beat is discarded, and a record or
literal beat belongs to an abandoned frame. The receiver discards the
incomplete frame that a reset cuts off. The register values return to their
reset values.

After ``rst_n`` rises, the register port takes requests from the first edge that
samples it high. ``in_tready`` rises once the row table is clear, and the next
beat starts a new frame at stream position 0.
