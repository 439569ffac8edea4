Fagnano-LDPC tile interface
===========================

The tile takes a stream of channel LLRs from the frame distributor on its west
edge and gives decoded data to the collector on its east edge. A register ring
node on the north edge holds the decoder's offset and its counters. This
document gives what is seen at the ports and registers. The cycle figures are
for CNU_COUNT = 4; the specification gives them for other values.

Ports
-----

==================  =====  ========  ===========================================================
port                dir    clock     meaning
==================  =====  ========  ===========================================================
clk                 in               main clock, 1.475 GHz
rst_n               in     async     clk domain reset, active low
in_data[63:0]       in     clk       one beat: LLR i of the beat in bits 5i+4:5i, bits 63:60 unused
in_valid            in     clk       beat valid
in_sof              in     clk       first beat of a frame, counts only with in_valid
out_data[63:0]      out    clk       64 decoded data bits, bit i is stream bit 64b + i of beat b
out_valid           out    clk       beat valid, 450 consecutive cycles per frame
out_sof             out    clk       first beat of a frame
out_status[15:0]    out    clk       the frame's status word, in every beat, 0 without out_valid
ring_clk            in               ring clock, 200 MHz, asynchronous to clk
ring_rst_n          in     async     ring domain reset, active low
ring_in             in     ring_clk  serial ring input
ring_out            out    ring_clk  serial ring output
test_mode           in     static    0 in functional mode
scan_en             in     static    scan shift enable, 0 in functional mode
scan_in[15:0]       in     scan      scan chain inputs
scan_out[15:0]      out    scan      scan chain outputs
==================  =====  ========  ===========================================================

All outputs come straight from registers. Inputs are sampled on the rising
edge of their clock.

Input stream
------------

A frame is 3,072 beats on consecutive cycles, the first with ``in_sof``. Beat m
carries coded bits 12m to 12m + 11 in the frame bit order (position, column,
lift index). There is no backpressure: the tile accepts or drops every beat.

* An ``in_sof`` is accepted when the input is not inside a frame and at least
  15,360 cycles have passed since the last accepted ``in_sof``.
* A gap in ``in_valid``, or an ``in_sof``, inside a frame aborts the frame. It
  is not decoded and gives no output.
* Every beat that is not part of an accepted frame is dropped: a rejected
  ``in_sof`` and the beats after it, the beats after an abort, and beats with
  ``in_valid`` but no accepted frame. Such beats add to ``BEATS_DROPPED``. Each
  rejected ``in_sof`` and each aborted frame adds one to ``FRAMES_DROPPED``.
* An ``in_sof`` inside a frame counts twice in ``FRAMES_DROPPED`` (the aborted
  frame and the rejected ``in_sof``) and its beat once in ``BEATS_DROPPED``.
* An aborted frame uses up a frame number, and the frame spacing counts from
  its ``in_sof``.
* An abort at any beat leaves the next accepted frame to decode normally,
  also when the gap falls in the cycle in which the loader writes the last
  word of a position: that position is not marked loaded and stays free.
* Beats sampled while ``rst_n`` is low, or at the first three rising edges of
  clk after it rises, are dropped without being counted. From the fourth edge
  on an ``in_sof`` is accepted.

Output stream
-------------

The first beat of a frame's output comes exactly 17,080 cycles after its
accepted ``in_sof`` (at most 17,108 is allowed), for every frame: the
collector samples it, with ``out_sof``, at the 17,080th rising edge of clk
after the edge that sampled the accepted ``in_sof``. The frame
then takes 450 consecutive cycles with ``out_valid`` high and ``out_sof`` in the
first. The data bits leave in the frame bit order with the parity columns left
out: for each position, its data columns in order (0 to 12 for positions 0 to
9, 0 to 9 for positions 10 and 11), each as 192 bits in lift order. That is 39
beats for each of positions 0 to 9 and 30 for each of positions 10 and 11. A
data bit is 1 when its posterior is negative.

Status word:

=======  ================================================================
bits     meaning
=======  ================================================================
15       converged: the decoder finished early on a codeword
14:12    0
11:8     sweeps kept, 2 to 8 (8 when the frame did not converge)
7:0      frame number: accepted frames since reset, the first is 0
=======  ================================================================

Register ring
-------------

The ring node is one stage of a daisy chain through all tiles. It delays the
serial stream by exactly 30 ``ring_clk`` cycles (a bit that the node samples
at a rising edge of ``ring_clk`` is sampled by the next node 30 rising edges
later), and changes a packet as it passes. A packet is 30 bits, sent least significant field first, each field
least significant bit first:

=======  ===========  ===========================================================
bits     field        meaning
=======  ===========  ===========================================================
0        start        1
1        write        1 for a write, 0 for a read
8:2      hops         tiles still to pass before the target
12:9     address      register address
28:13    data         write data, or read data on return
29       done         set by the target tile
=======  ===========  ===========================================================

When the node is idle, a 1 on ``ring_in`` starts a packet, and the node takes
the next 29 bits as its rest. Packets may follow each other with no idle bit
between them. When the 30th bit arrives the node looks at the whole packet:

* with done set, it passes the packet unchanged;
* with hops not 0, it passes the packet with hops reduced by one;
* with hops 0, it is the target: it writes the data to the register (a write)
  or puts the register's value in the data field (a read), and sets done.

A write to a read-only or unused address changes nothing and still sets done.
A read of an unused address returns 0. Idle bits pass through as 0.

A ring reset loses the packet that is coming into the node, but it never
creates or changes one. ``ring_rst_n`` is sampled at every rising edge of
``ring_clk`` and reaches the node through two flops in both directions, so
the node is in reset from the third edge that samples ``ring_rst_n`` low up
to the second edge that samples it high. These are the edges of the reset.
An edge samples ``ring_rst_n`` low if it fell at least a setup time before
the edge, and may take either value if it fell closer. Up to the first edge
of the reset the node works as usual, so a packet whose 30th bit is sampled
at either of the two edges before it leaves whole. From the first edge of the
reset on the output register loads nothing and shifts zeros in, so a packet
that has begun to leave goes out whole, and ``ring_out`` is 0 from the 30th
edge of the reset on. A packet still arriving at the first edge of the reset
is lost. After power-up ``ring_out`` is unknown up to the 30th edge of the
first reset.

Bits sampled at the first two rising edges of ``ring_clk`` after ``ring_rst_n``
rises are ignored, since they are still edges of the reset. From the third edge
on, a 1 starts a packet only if the last 29 bits sampled on ``ring_in`` were
all 0, counting the bits sampled during the reset. Inside a packet at most 28
zeros lie between its start bit and a later 1, so the node never starts on a
bit in the middle of a packet, and a packet whose start bit came earlier is
lost. Once one packet has been framed, or 29 zeros have been sampled, the
normal rule above holds again. On an idle ring the first packet after a reset
of the minimum length is therefore taken at the third edge.

Registers
~~~~~~~~~

========  ==================  ======  =========================================================
address   name                access  meaning
========  ==================  ======  =========================================================
0x0       ID                  RO      0x4C00 + CNU_COUNT
0x1       CONTROL             RW      [1:0] offset beta, reset value 1; [15:2] read 0
0x2       FRAMES_DECODED      RO      frames whose output started, wraps at 16 bits
0x3       FRAMES_CONVERGED    RO      of those, frames that finished early, wraps
0x4       FRAMES_DROPPED      RO      rejected in_sof beats and aborted frames, wraps
0x5       BEATS_DROPPED       RO      dropped input beats, stops at 0xFFFF
0x6       HAZARD_COUNT        RO      schedule errors, stops at 0xFFFF: hazard holds, refused
                                      or colliding lane accesses, loader or unpacker deadlines
0x7       SATURATION_COUNT    RO      decoded frames with a saturated extrinsic in a kept slot, wraps
0x8       SYNDROME            RO      [13:0] bit t: some check of position t had odd parity
                                      at its last update in the last decoded frame;
                                      [15:14] read 0
0x9       LAST_STATUS         RO      status word of the last frame whose output started
========  ==================  ======  =========================================================

Registers 0x2 to 0x9 are counted in the clk domain and read from a snapshot
that the ring side renews continuously. A read returns a snapshot that is at
most 40 ``ring_clk`` cycles old, counted from the edge at which the node
samples the packet's 30th bit. While ``rst_n`` is low, reads return the last
snapshot taken before the reset. After a reset of the clk domain alone they
read 0 from the next snapshot on. FRAMES_DECODED, FRAMES_CONVERGED,
SATURATION_COUNT, SYNDROME and LAST_STATUS take a frame's values together, in
the cycle of its first output beat. FRAMES_DROPPED and BEATS_DROPPED count an
input event at the second clk edge after the edge that samples its beat.

Where requests meet
-------------------

* Offset written during a decode: a frame latches the offset when pipeline A
  starts its first sweep and keeps it to the end of its decode. A write over
  the ring reaches clk within 40 ``ring_clk`` cycles, counted from the edge
  at which the node samples the packet's 30th bit, and applies from the next
  frame that starts its first sweep after that.
* Input write against loader read on a channel macro: the input goes first. The
  loader reads that macro in a later cycle. Every accepted beat is stored.
* Loader, unpacker and lanes on a posterior macro: a lane goes first, then the
  unpacker, then the loader. A lane is never delayed. The unpacker reads
  position t of frame n after the last write of frame n to it, and the loader
  writes frame n + 1's position t after that read and before frame n + 1's
  pipelines read it.
* Two lanes on an overflow macro: the shifts allow one read per cycle. Writes
  go to the lowest waiting column in a cycle without a read.
* A read of a posterior word whose write is still pending: the pipelines hold
  for one step and ``HAZARD_COUNT`` adds one. With the tile's shifts this never
  happens.
* A ring read and a counter change in one cycle: the read returns the snapshot,
  so either value may be seen. The order is free.

Resets
------

``rst_n`` must be held low for at least 4 cycles of clk and ``ring_rst_n`` for
at least 60 cycles of ``ring_clk``, each with its clock running. The ring
reset needs 30 cycles to empty the node's output register, which has no reset,
and 29 more so that the next node has sampled 29 zeros behind it. The resets
may be asserted in any order and at any time. A clk reset takes effect at
the first edge of ``clk`` after ``rst_n`` falls. A ring reset takes effect at
the third edge of ``ring_clk`` that samples ``ring_rst_n`` low, as the
register ring above describes, because the ring node's output register keeps
its content through the reset and must see it change only just after an edge.

A reset of the clk domain alone ends every frame in flight without output,
clears the counters and returns the clk-side offset to 1 until the ring's value
arrives again. ``out_valid`` and ``out_sof`` are 0 from the first edge of the
reset. A reset of the ring domain alone returns ``CONTROL`` to its reset value
and drops the packet coming into the node, and the decoder keeps running. No
port accepts a transfer while the logic behind it is in reset.
