Fagnano-LDPC tile specification
===============================

The tile decodes one terminated spatially coupled LDPC frame at a time for the
400G optical interconnect DSP. A frame of 36,864 coded bits arrives from the
frame distributor as 3,072 beats of twelve 5-bit channel LLRs, is decoded by two
check-node pipelines that sweep the coupled chain from its two terminated ends
toward the middle, and leaves toward the collector as 450 beats of 64 data bits
with a status word. The tile runs on one main clock ``clk`` at 1.475 GHz
(677.9 ps) and a slow, asynchronous control clock ``ring_clk`` for its register
ring node. The chip carries 112 tiles.

This document is the reference for the RTL, the reference model
(``model/ldpc_model.py``) and the testbench. What is seen at the ports and
registers is restated for integration in ``doc/interface.rst``.

RTL freeze
----------

The RTL of revision A0 is frozen at commit ``0dcd585``, and the die and the
floorplan with it. A later change to ``rtl/`` needs a reason from a sign-off
report, a review or a failing test, which its commit message and a record in
``runs/`` name.

Three faults found after the A0 layout are mended by the A0 repairs, which
this document describes as part of the design. They are a patch on the
frozen RTL and bench (``eco/a0_repairs``), and are laid out as gates on the
final A0 database (``flow/ldpc_tile/eco_a0_repairs.tcl``), so ``rtl/`` and
``make gds`` still give A0 and ``make eco_layout`` gives the repaired tile
(``runs/route_15.rst``).

Sizing
------

The sizing parameter is ``CNU_COUNT`` (written P below), the number of
check-node units in each pipeline. The requirements accept 3 to 8 and plan 6.
Every step of a pipeline takes its posteriors from one aligned group inside one
32-posterior memory word (see `Lanes`_), so P must divide 32, and the RTL
elaborates for P = 4 and P = 8. With P = 6 a step straddles two words in 2 of
every 16 steps, and every one of the 32 lanes would need a general alignment
shifter over two words. At P = 8 a row is only 24 steps, and the seven reads
and seven writes of a lane and the overflow-macro reads leave no margin, so
the port plan and its proof serve P = 4. P = 8 elaborates and is counted at
synthesis, but is not a decoding configuration. The measured counts are in
``runs/first_synthesis.rst``.

The cycle counts below scale with P. With ``T = 1152 / P`` (the length of one
slot, 288 cycles at P = 4):

=============================  ===================  =========  =========  =========
quantity                       formula              P = 4      P = 6      P = 8
=============================  ===================  =========  =========  =========
steps per row S                192 / P              48         32         24
slot length T (cycles)         6 S                  288        192        144
decode span, 8 sweeps          48 T                 13,824     9,216      6,912
frame spacing                  61,440 / P           15,360     10,240     7,680
latency bound                  3,284 + 48 T         17,108     12,500     10,196
pipeline A start A0            3,136 - 2 T          2,560      2,752      2,848
pipeline B start B0            3,137                3,137      3,137      3,137
first output beat F            3,256 + 48 T         17,080     12,472     10,168
=============================  ===================  =========  =========  =========

All cycle figures count from the cycle in which the frame's accepted ``in_sof``
beat is sampled (cycle 0).

Code
----

The code is a lifted protograph of 16 columns and 3 rows per chain position,
coupling memory 2, lifting Z = 192 and L = 12 variable positions (0 to 11). There
are 14 check positions (0 to 13). Check row r of check position t connects, in
column c, to variable block (t - i, c) with i = (r + c) mod 3, when
0 <= t - i <= 11, through a circulant of shift s(r, c). The shift depends on
the row and the column only, so the code is time invariant. Check k of that
row (k = 0 to 191) connects to lift index (k + s(r, c)) mod 192 of the block.

Every variable block has degree 3. A middle check node has degree 16. Check
positions 0, 1, 12 and 13 are terminated and have fewer edges.

The 48 shift values are multiples of 8 and are chosen by the model
(``model/ldpc_model.py search --seed N``) for these rules, which it checks again on
every run:

* girth at least 6 (no two check rows share two columns with equal shift
  differences modulo 192);
* the parity columns reach the rank of the whole matrix (see `Bit order and encoding`_);
* the overflow-port rule and the hazard rule of the schedule, both checked by a
  cycle replay of the whole decode (see `Schedule replay`_).

The chosen table is written by the model to ``rtl/ldpc_shift_table.vh`` and
``tests/cases/shift_table.txt``, both marked as generated.

Bit order and encoding
~~~~~~~~~~~~~~~~~~~~~~

The frame bit order is position, then column, then lift index: coded bit
``b = 3072 p + 192 c + j``. Positions 0 to 9 carry data in columns 0 to 12 and
parity in columns 13, 14 and 15. Column 15 is in row 0's B_0 set, column 14 in
row 1's and column 13 in row 2's, so check position t is solved directly for
position t's parity. Positions 10 and 11 carry data in columns 0 to 9 and
parity in columns 10 to 15. Their 12 parity blocks (2,304 bits) are solved
jointly from check positions 10 to 13 by elimination over GF(2). That system
is never full rank (summing the 192 rows of a block row gives all ones on its
circulants), so free parity bits are set to zero and shifts are accepted only
when the parity columns reach the rank of the whole matrix. Every data word can
then be encoded. With shifts that are multiples of 8 the code splits into
eight interleaved copies of one lift-24 code, so the joint system has rank
2,256 and 48 parity bits are free (see `Shift table and code checks`_). This
is the price of the aligned lanes: the effective lifting for error-floor
purposes is 24, not 192. The code's error rate was not simulated beyond the
model's test frames. The encoder is in the model only.

A frame carries 10 x 13 x 192 + 2 x 10 x 192 = 28,800 data bits.

Arithmetic
----------

* Channel LLRs are 5-bit two's complement. The value -16 is read as -15.
* Posteriors are 8-bit two's complement, held in -127 to 127. The loader
  sign-extends the LLR.
* A check-to-variable message is a sign and a 4-bit magnitude (-15 to 15).
* The offset beta is 0 to 3 (ring register ``CONTROL``, default 1).

A check update (offset min-sum, layered) with posteriors p_c of its member
columns and the stored state of its previous update:

1. Old message m_c: magnitude ``(c == idx) ? min2 : min1`` and sign ``sgn_c``
   from the stored state. In a frame's first sweep of each pipeline every old
   message is 0 (check state is never cleared).
2. Extrinsic q_c = p_c - m_c, kept exactly in 9 bits (-142 to 142).
3. a_c = min(abs(q_c), 15), s_c = (q_c < 0). An extrinsic with abs(q_c) > 15
   is a saturation event.
4. min1 = the least a_c, idx = the lowest column index holding it,
   min2 = the least a_c over the other members.
5. min1' = max(min1 - beta, 0), min2' = max(min2 - beta, 0).
6. S = XOR of s_c. New message n_c has sign S XOR s_c and magnitude
   ``(c == idx) ? min2' : min1'``.
7. New posterior p'_c = q_c + n_c. A posterior is always the channel LLR plus
   the three current messages of its variable, so it stays within -60 to 60
   and never needs clipping in 8 bits.
8. The new state is {min1', min2', idx, sign of n_c for each member column}.
   Sign bits of columns that are not members are stored as 0.

For early finish each update also reports its parity, the XOR of the hard
decisions ``(p_c < 0)`` of its inputs, and whether any posterior changed sign,
``(p_c < 0) != (p'_c < 0)``.

A check state is 28 bits: min1' in [3:0], min2' in [7:4], idx in [11:8] and the
16 sign bits in [27:12] (bit 12 + c for column c).

Schedule
--------

A check-node unit (CNU) updates one check node of up to 16 edges every step of
two cycles. A pipeline has P CNUs and processes checks k = nP to nP + P - 1 of
one row in step n (n = 0 to S - 1). One row takes S steps, a slot three rows.

Each pipeline owns one half of the chain and sweeps it in six slots:

=========  =======================================  ===============================
pipeline   slot order in every sweep                variable positions touched
=========  =======================================  ===============================
A          T01, 2, 3, 4, 5, 6                       0 to 6
B          T1312, 11, 10, 9, 8, 7                   5 to 11
=========  =======================================  ===============================

Global slot g runs from 0 to 49. Pipeline A works in slots 0 to 47, on its
group ``g mod 6`` of the order above. Pipeline B works in slots 2 to 49, on its
group ``(g - 2) mod 6``. In every slot the two pipelines touch disjoint
variable positions, so their order inside a slot does not matter. Eight sweeps
update every check position eight times.

Rows of a middle slot for check position t run in the order
``r = (t + k) mod 3`` for k = 0, 1, 2. With this order a variable block (v, c) is
always touched at row index ``k = (-v - c) mod 3``, whichever slot touches it, so
two slots that share a block are at least two rows apart in time.

Termination slots
~~~~~~~~~~~~~~~~~

In slot T01 pipeline A processes check positions 0 and 1 together. Combined row
r pairs row r of position 0 with row (r + 2) mod 3 of position 1, which uses
every column exactly once. With ``u = (r + c) mod 3``, lane c works on:

* u = 0: position 0's check, variable block (0, c), shift s(r, c), group 0;
* u = 1: position 1's check, block (1, c), shift s((r + 2) mod 3, c), group 1;
* u = 2: position 1's check, block (0, c), shift s((r + 2) mod 3, c), group 1.

In slot T1312 pipeline B processes check positions 13 and 12. Combined row r
pairs row r of position 13 with row (r + 1) mod 3 of position 12:

* u = 2: position 13's check, block (11, c), shift s(r, c), group 0;
* u = 0: position 12's check, block (11, c), shift s((r + 1) mod 3, c), group 1;
* u = 1: position 12's check, block (10, c), shift s((r + 1) mod 3, c), group 1.

A CNU then computes two check nodes with the same index k at once, one per
group, and their two states fill one 64-bit state word.

The combined rows run in the order 0, 2, 1 in T01 and 1, 2, 0 in T1312. These
are the only orders in which every block that the next slot touches again is
left at least one whole row earlier. Inside the slot, consecutive combined rows
still share blocks of position 0 (or 11), and the hazard rule on the shifts
keeps every such read after the write.

Sequential meaning
~~~~~~~~~~~~~~~~~~

With no hazard (see below) the pipelined decoder gives exactly the result of
this sequential procedure, which the model implements: for g = 0 to 49, for
each pipeline active in slot g, for each row of its slot in order, update every
check of the row from the current posteriors and write the new posteriors.
Checks within a row share no variable.

Early finish
~~~~~~~~~~~~

A slot of one pipeline is clean when every check it updated had even parity and
no posterior changed sign. After global slot g, for g = 7 to 47, the arbiter
finishes the frame early when both pipelines were clean in every slot from
g - 5 to g. Those six slots update every check once, and no hard decision moved
during them, so the stored hard decisions satisfy every check: they are a
codeword.

The decision is final. It is taken once all updates of slot g have returned,
which is before any word of slot g + 1 is complete, and from then on every
posterior write of slot g + 1 or later is dropped. Updates of slot g that are
still waiting to be written are written. Both pipelines stop issuing steps and
their clocks are gated once they have drained. The output still starts at F.

The status word reports convergence and the sweeps kept: ``floor(g / 6) + 1``
for a frame finished after slot g, and 8 otherwise.

Memories
--------

All 46 memories are single-port macros behind the wrappers ``ldpc_sram_256x64``
and ``ldpc_sram_64x256``. A read issued in cycle t (address and ``ce_in``
sampled at the end of t) gives data during cycle t + 1, which the user
captures at the end of t + 1. The macros have no write mask.

===============  ===================  =====  =========================================
group            macro                count  organisation
===============  ===================  =====  =========================================
channel LLR      fakeram_256x64       12     beat m at macro m mod 12, word m div 12,
                                             LLR i of the beat in bits 5i+4:5i
posterior        fakeram7_64x256      18     32 posteriors of one block per word,
                                             lift index 32w + i in bits 8i+7:8i
check state      fakeram_256x64       16     two check states per word, 8 per pipeline
===============  ===================  =====  =========================================

Posterior map
~~~~~~~~~~~~~

A block (p, c) has six words w = 0 to 5. Column macro c (``u_post[c]``, c = 0
to 15) holds 64 of column c's 72 words: word w of position p at address
``5p + w`` for p <= 7 and w <= 4, and at ``40 + 6(p - 8) + w`` for p >= 8. Word 5
of positions 0 to 7 lies in the overflow macro of the column's half: macro 16
for columns 0 to 7 and macro 17 for columns 8 to 15, at address
``8 (c mod 8) + p``.

Each column macro serves lane c of pipeline A, lane c of pipeline B, the
loader and the unpacker. An overflow macro serves lanes of eight columns of
both pipelines, the loader and the unpacker.

Check-state map
~~~~~~~~~~~~~~~

Each pipeline has eight check-state macros. Its word index is
``192 r + k`` in a termination slot (one word per check pair, group 0 in bits
27:0 and group 1 in bits 59:32) and ``576 + 288 j + 96 r + floor(k / 2)`` for
its j-th middle position (A: positions 2 to 6, B: positions 11 down to 7), with
check k even in bits 27:0 and k odd in bits 59:32. Word index x lies in macro
``x mod 8`` at address ``x div 8``. A step's P/2 (or P) consecutive words fall
in different macros. Reads are issued in phase 0 of a step and writes in
phase 1, so the state macros never see two requests in one cycle.

Lanes
-----

Each pipeline has 16 column lanes, one per column. A step is two cycles,
phase 0 and phase 1. Pipeline A's steps start on even cycles and pipeline B's
on odd cycles (B0 is odd), so on a column macro the even cycles belong to lane
c of A and the odd cycles to lane c of B.

In a row with shift s, lane c starts at group a = s / P of its block (a group
is P consecutive posteriors) and feeds group ``(a + n) mod S`` in step n. With
G = 32 / P groups per word, w0 = floor(s / 32) is the first word and
r0 = a mod G its first group. When r0 is not 0, word w0 is split: its head is
fed in the row's first G - r0 steps and its tail in the last r0 steps.

A lane holds three word registers and updates words in place. A word, or a
piece of the split word, is read into a free register, fed to the CNUs from
that register, receives its updated groups back into the same slots, and is
written from it. Slots that are not updated keep the values read, which is
what the missing write mask needs.

* Pieces. A row has seven pieces when r0 is not 0: the head of w0, the five
  whole words that follow, and the tail of w0. Without a split it has six whole
  words. The tail is read again, so it sees the head's write.
* Reads. The first piece of a row is read in phase 0 of step -1 (the last step
  of the row before). A piece whose first group is fed in step n is read in
  phase 0 of step n - 1. A read issued in step n is captured at the end of step
  n, so the register is loaded one cycle after the macro gives the data.
* Feed. The CNU input stage captures the group of step n at the end of its
  phase 1.
* Returns. The updated group of step n comes back at the end of phase 1 of step
  n + 3 (a CNU latency of three steps) into the slots it came from.
* Writes. A piece is written once all of its groups have returned, so at the
  earliest in phase 0 of step n_last + 4. A lane makes at most one access per
  step, in phase 0, and a read goes first. A write waits for the next phase 0
  with no read of its own lane and, for an overflow word, for the overflow
  macro's grant. The register is free again after the write.

A lane therefore reads and writes seven pieces per row (six when aligned).
At P = 4 a row is 48 steps long, so a lane uses its macro in at most 14 of its
48 turns, and three registers are always enough: the tail of one row, the head
of the next and the last whole word overlap at the row boundary. The schedule
replay proves this bound.

Overflow port rule
~~~~~~~~~~~~~~~~~~

In any cycle at most one lane reads an overflow macro. This follows from the
shifts (the schedule replay proves it, and the RTL counts any breach as a
hazard error). Writes to an overflow macro are granted in cycles with no read,
to the lowest column with a word waiting.

Loader and unpacker access
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader and the unpacker use a posterior macro in any cycle in which its
owning lane (or, on an overflow macro, every lane) makes no access. The
unpacker goes before the loader. Their accesses never delay a lane.

Every posterior macro has an input register stage in the edge memory. Each
user offers, one cycle ahead, the request it will make (a lane offers the
word as it will be after the edge, including a return that lands then), the
edge memory picks the owner and loads the macro's enable, address and data
into the stage, and the grant comes back registered in the access cycle. The
macro therefore sees only flops on its pins, and the accesses fall in the
cycles given above. The unpacker captures the sign bits of each macro
straight from its outputs and selects among them a cycle later.

Hazards
~~~~~~~

A read of a posterior word must come after the write that carries every earlier
update of it in the sequential order. Within a middle slot and between slots
this holds by the row order. In a termination slot, consecutive combined rows
share blocks of position 0 (slot T01) or 11 (slot T1312), and the hazard rule
on the shifts keeps every such read at least one cycle after the write.

The meeting-point arbiter checks it in hardware. Every cycle the (position,
word) that each lane of each pipeline will read in its next phase 0 is
compared with the words that the same column's lanes of both pipelines hold
for a pending write. The compare is made per column beside the lanes, the
arbiter ORs the 32 results within the same cycle, and the result is
registered once and, one cycle later, holds
both pipelines for one step (no feed, step counters held) and adds one to the
ring's ``HAZARD_COUNT``. A lane decides its access one cycle ahead, so a read
that the hold cancels still reaches the macro and its data is ignored; a
write waiting in that lane goes at a later phase 0. A hold moves the rest of
the decode one step later against the fixed frame timeline, which breaks the fixed budget, so the
testbench requires the count to stay 0.

Schedule replay
~~~~~~~~~~~~~~~

The schedule does not depend on data. The model replays it cycle by cycle for
one whole decode at word level (every lane read and write by the rules above)
and proves for the chosen shifts that no overflow macro is read twice in a
cycle, that no lane needs more than three word registers, and that no word is
read while an earlier write of it is pending. One replay covers every frame.
The replay leaves out the loader and the unpacker, whose accesses never delay a
lane; their deadlines are asserted in the RTL and checked by the testbench.

Frame timeline
--------------

================================================  ==================================
event                                             cycles after the accepted in_sof
================================================  ==================================
input beat m written to the channel buffer        m (m = 0 to 3,071), plus pipeline
pipeline A, step s                                A0 + 2s, 48 slots
pipeline B, step s                                B0 + 2s, 48 slots
first output beat, then 449 more, one per cycle   F
next accepted in_sof                              frame spacing or later
================================================  ==================================

Posterior memory holds exactly one frame, so frames hand over position by
position. The unpacker reads position t of frame n, then the loader writes
position t of frame n + 1 from the channel buffer, and only then does frame n + 1's
pipeline reach position t. The channel buffer keeps each beat until the same
beat of the next frame replaces it. Positions 10 and 11 of frame n + 1 arrive
after the unpacker has passed them and are loaded just behind the input, so
B0 is set by the last beat (3,071) plus the loader's delay. At P = 4 frame
n + 1's pipeline A starts 840 cycles after frame n's first output beat, and
position t is needed 288 (t - 1) cycles after that for t >= 2.

The loader works in groups of eight beats, which make three posterior words.
It reads the eight channel macros of a group in one cycle, except the one that
the input writes in that cycle, whose beat it reads in the next cycle. A group
therefore never takes more than two cycles, whatever the input does, and two
group buffers let the reads overlap the word writes at one word per cycle.
Positions 10 and 11 are loaded as their beats arrive; the others follow in
order as the unpacker releases them. A position not loaded two cycles before
its first lane read is a schedule error, counted in ``HAZARD_COUNT``. In the
testbench's workload on the RTL of commit ``5b058b4`` position 11 was loaded
at cycle 3,082 against its first read at 3,135, and position 0 at cycle 1,868
against its first read at 2,558.

The output starts at F, 121 cycles after pipeline B's last step,
which leaves the drain, the last writes and the unpacker's read-ahead. The
unpacker reads each position after the last write of it.

The hand-over windows follow from the timeline. "Slack" is the time between
the unpacker's read of a position (which ends 39 (t + 1) - 1 cycles after F for
t <= 9) and the next frame's pipeline A reaching it, which the loader must fit
in. Positions 10 and 11 of the next frame are loaded behind its input.

=====================================================  ========  ========  ========
window (cycles)                                        P = 4     P = 6     P = 8
=====================================================  ========  ========  ========
pipeline B's last step to F                            121       121       121
F to the next frame's pipeline A start                 840       520       360
slack for position 0                                   802       482       322
slack for position 1                                   763       443       283
slack for position t >= 2 grows per position by          249       153       105
unpacker done with position 10 (after in_sof)          17,499    12,891    10,587
next frame's first beat of position 10                 17,920    12,800    10,240
next frame's pipeline B start                          18,497    13,377    10,817
=====================================================  ========  ========  ========

The slack grows with t, since pipeline A reaches one position per slot (T
cycles) while the unpacker passes one every 39 cycles. At P = 6 and 8 the next
frame's position 10 starts to arrive before the unpacker has read the current
one, so the loader waits for the unpacker there, and still has 485 (P = 6) and
229 (P = 8) cycles before pipeline B starts.

Frame rules
-----------

The input has no backpressure. A frame is an ``in_sof`` beat followed by 3,071
consecutive beats with ``in_valid`` high. ``in_sof`` counts only with
``in_valid``.

* An ``in_sof`` is accepted when the input is not inside a frame and at least
  one frame spacing has passed since the last accepted ``in_sof``. Otherwise the
  ``in_sof`` and the beats up to the next accepted ``in_sof`` are dropped.
* A gap (``in_valid`` low) inside a frame, or an ``in_sof`` inside a frame,
  aborts the frame. The aborted frame is not decoded and produces no output.
  Beats up to the next accepted ``in_sof`` are dropped, including that
  ``in_sof``.
* Beats with ``in_valid`` high outside a frame and without an accepted
  ``in_sof`` are dropped.

Dropped beats and aborted frames are counted in the ring. Beats sampled while
the clk domain is in reset, and in the first three rising edges of clk after
``rst_n`` rises, are dropped and not counted. An ``in_sof`` sampled at the
fourth rising edge or later is accepted under the rules above.

Clocks, resets and modes
------------------------

============  ==========================  ======================
clock         period                      relation
============  ==========================  ======================
clk           677.9 ps in func, 10 ns     main
              in shift
ring_clk      5 ns in func, 10 ns in      asynchronous to clk
              shift
============  ==========================  ======================

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Every
register but the synchronizers uses its domain's synchronized reset
synchronously, so all but the synchronizers can be scan flops. ``rst_n`` is
asserted asynchronously and released through a two-flop synchronizer.
``ring_rst_n`` passes through a two-flop synchronizer in both directions, so
the ring registers see their reset change only just after a ``ring_clk``
edge. The ring node's output register keeps its content through a reset and
loads under it, and an assertion between edges could fall inside its setup
window and leave a mix of a packet and the shifted bits. In the clk domain the
registers without reset that a reset holds (the lanes' plan registers and the
check-node pipelines' control fields) are read only behind valid bits that
the reset clears, and the counter snapshot loads only under the handshake, so
``rst_n`` keeps its asynchronous assertion.

``rst_n`` must be held low for at least 4 clk cycles and ``ring_rst_n`` for at
least 60 ``ring_clk`` cycles, each with its clock running. The ring node's
output register has no reset, so after power-up it needs the first 30 edges
of the reset to empty, and the next node needs 29 more to sample 29 zeros
behind it. Every clock gate is open while its domain is in reset.

A reset of the clk domain alone ends every frame in flight without output,
clears the clk-side counters and sets the clk-side offset to 1 until the next
transfer from the ring. The ring keeps its registers, and its counter copies
show the cleared counters after the next snapshot. A reset of the ring domain
alone resets the ring registers (offset 1) and drops the packet coming into the
node. The clk side keeps its offset until the next transfer, and a frame that
has latched its offset keeps it.

The ring node frames a packet on a 1 at ``ring_in`` while it is idle. A node
that leaves reset could otherwise take a data bit of a passing packet as a
start bit, so it keeps the last 29 bits it sampled, in reset too, and after a
reset it frames a 1 only behind 29 zeros. A packet holds at most 28 zeros
between its start bit and a later 1. Once one packet is framed, or 29 zeros
are seen, a 1 in an idle node starts a packet again. The output shift register
has no reset. In reset it loads nothing and shifts zeros in, so a packet that
has begun to leave goes out whole rather than being cut into a shorter one
that the zeros behind it would complete at the next node.

The offset crosses from the ring to clk, and a snapshot of the counters from
clk to the ring, under one four-phase request and acknowledge handshake that
repeats without pause. The ring side holds the offset in a register without
reset while its request is high. The clk side loads the snapshot registers
(without reset) when it sees the request, then acknowledges, and the ring side
copies the snapshot when it sees the acknowledge. The snapshot therefore holds
from its load until the request has fallen and risen again.

A ring reset returns the request to 0 and the exchange restarts. A clk reset
lowers the acknowledge only once the synchronized request has fallen, and
never raises it. The snapshot loads only while the acknowledge is low, so an
acknowledge that the reset leaves high keeps the snapshot still while the ring
side may be copying it, and the ring side finishes that handshake with the
snapshot from before the reset. Cut at once, the acknowledge would let the
snapshot reload under the ring side's copy, and the low pulse of a short reset
could be taken by the ring side as the end of its handshake, after which the
two sides stay one request apart. No handshake is answered while ``rst_n`` is
low, so reads return the snapshot from before the reset until the first
snapshot after it.

============  ==========================================================
mode          case analysis
============  ==========================================================
func          ``scan_en = 0``, ``test_mode = 0``
shift         ``scan_en = 1``, ``test_mode = 1``
============  ==========================================================

There are 16 scan chains: chains 0 to 14 on clk and chain 15 on ring_clk. They
are stitched after placement. In the RTL the scan outputs are tied low.

Units
-----

======================================================  ================  =========================  ===================
unit                                                    module            instance                   memories
======================================================  ================  =========================  ===================
input packer, channel buffer, posterior loader          ldpc_in_packer    u_in_packer                12 channel
check-node pipeline with lanes and alignment selectors  ldpc_cn_pipe      u_pipe_a, u_pipe_b         none
edge memory: posterior and check-state macros, ports    ldpc_edge_mem     u_edge_mem                 18 posterior,
                                                                                                     16 check state
meeting-point arbiter and frame sequencer               ldpc_meet_arb     u_meet_arb                 none
output unpacker                                         ldpc_out_unpack   u_out_unpack               none
register ring node                                      ldpc_ring_node    u_ring_node                none
======================================================  ================  =========================  ===================

Memory instances are ``g_chan[i].u_ram`` in the packer, ``g_post[i].u_ram``,
``g_state_a[i].u_ram`` and ``g_state_b[i].u_ram`` in the edge memory; each
wrapper holds the macro as ``u_macro``. The floorplan scripts find them by
these names.

Size
----

The counts per unit follow from the structure, and the first synthesis
confirmed them (``runs/first_synthesis.rst``):

==================  =========================================================  =========  ===========
unit                what sets its size                                         flops      cells
==================  =========================================================  =========  ===========
lanes (32)          three 256-bit word registers each, with a load select      27,700     64,000
                    per bit, the feed select and the request logic
CNUs (2 x P)        16 extrinsics of 9 bits over three steps in flight, the    750 each   2,500 each
                    two-minimum tree, message and posterior adders
pipeline control    schedule counters, check-state port, slot bookkeeping      about 700  about 4,000
edge memory         256-bit write selects of 18 macros, read selects of the    few        25,000
                    overflow macros, owner selects
packer and loader   input register, frame rules, group buffers                 about 900  3,900
arbiter, unpacker,  timeline counters, hazard compare, counters, ring          about      6,000
ring node           protocol                                                   1,500
==================  =========================================================  =========  ===========

At P = 4 that is about 135,000 cells, of which about 100,000 do not scale with
P. The requirements' estimate of about 82,000 assumed far less fixed
structure. The lane registers are the window that the single-port macros
without a write mask need, and the flop count matches what the plan's review
derived for them.

Floorplan and clocking
----------------------

The core is 1.5 times as wide as it is high, and was sized at 60% utilisation
of the cells and macros that the synthesis of the frozen RTL gave (73,206 um2
by their layout footprints). It is fixed at 427.68 by 285.12 um, in a die of
432.0 by 289.44 um, and typed into the floorplan script, so that a later
synthesis moves nothing. Data flows west to east:

* The twelve channel macros stand in two mirrored stacks on the west edge,
  with the input pins and the packer at mid-height between them.
* Columns 0 to 7 have their eight column macros and overflow macro 16 in two
  mirrored stacks, pins facing a shared lane column where lane c of both
  pipelines sits next to macro c. Columns 8 to 15 repeat this further east.
  The outer stack of each group holds five macros, the overflow macro in its
  middle. The inner stack, between the lanes and the CNUs, holds four macros
  as two pairs at the south and north edges of the core, which leaves a
  window of about 96 um at mid-height. The feed and return buses cross there
  on every horizontal layer. Over a full stack they could use only M6, and
  the global router detoured them by up to ten times their length.
* Between the two halves a middle column holds the CNUs of both pipelines,
  with pipeline A's eight check-state macros at its north end and B's at its
  south end, so the feed and return buses of each half run at most one half
  width.
* The unpacker and the output pins are on the east edge. Ring, scan, test,
  clock and reset pins are on the north edge, ``clk`` at its centre.

Every macro keeps R0 or MY, because its pins are M4 stubs on one vertical
edge. Stacked macros stand 1.08 um apart and the CNU column keeps
1.08 um from the stacks beside it, because a memory's lowest pin lies 48 nm
above its edge and would break M4 spacing to an abutting obstruction. Signals route on M1 to M7; M8 and M9 carry power only. The grid has
M1 and M2 rails and straps on M5 to M9, fed from a regular bump array on M9
(``scripts/bump_sources.py`` gives the points). The power grid stage lays
M8 and M9 at 1.6 um every 21.6 um; the ECO stage on the routed tile takes
them up and lays 2.0 um straps, the rule deck's widest, one of each net
every 7.2 um, so that the memory rows at the north and south edges, up to
50 um from the nearest bump of their rail, stay within the 3% drop. Signals
end on M7, so this changes no signal wire. The straps go in before the
ECO's timing repair, so that every extraction it reads includes them.

The clock tree of ``clk`` starts at the north-centre pin; ``ring_clk`` has its
own tree. Clock paths are held to 90 ps transition. The macros' clock pins
are fed about 50 ps ahead of the registers that launch into them, so the
macros' 50 ps hold is met by the launching flop's own clock-to-output, with
the B0 margin, and the 6,824 macro inputs need no hold buffers. The paths
from registers into macros pay those 50 ps and the paths out of macros gain
them. The lead is set on estimated wires when the tree is built,
and the timing ECO on the routed tile takes delay buffers off the chain
ahead of the memory tree until hold at every memory input is met on
extracted wires. The same ECO takes a hold buffer off each timing end
within 10 ps of setup that the buffer alone drives, where the end still
holds by 15 ps without it (mostly the edge memory's input stage, where the
loader's select path ends), and finishes with a routed repair that aims at
5 ps of setup.

Shift table and code checks
---------------------------

The shifts in use were found by ``model/ldpc_model.py search --seed 1``.
``model/ldpc_model.py check`` proves every rule on them again, and the model's
self-test runs it.

========  =========  =========  =========
column c  s(0, c)    s(1, c)    s(2, c)
========  =========  =========  =========
0         176        56         24
1         104        40         32
2         80         128        144
3         112        24         0
4         64         176        40
5         32         8          80
6         0          0          128
7         144        120        48
8         48         128        80
9         64         72         136
10        8          144        168
11        0          96         56
12        112        40         144
13        32         88         24
14        88         48         32
15        16         112        40
========  =========  =========  =========

Search
~~~~~~

Random sampling almost never meets the girth rule, so the search is
constructive. A lane only sees the shifts of its own column, and its rows
follow each other in a pattern that depends on ``c mod 3`` alone. We first
replay every pair of consecutive rows of one lane for all 576 pairs of shift
values, which leaves 4,926 allowed shift triples for columns with ``c mod 3``
of 0 or 1 and 9,936 for the others. Columns are then placed by backtracking in
random order, 10 to 15 first. The girth rule and the overflow port rule are
both "all different" rules: the shift differences of two check rows over their
shared columns, and the word-5 read steps of the lanes of one overflow macro in
one row. Once columns 10 to 15 are placed, the joint system is checked on one
interleaved copy of the code (see below). A complete table then goes through
the full replay and the rank check of the whole matrix.

Girth
~~~~~

Over all 42 check rows of the terminated chain, 75 pairs share two or more
variable blocks (termination rows included). In none of them do two shared
columns have the same shift difference modulo 192, so the girth is at least 6.

Rank
~~~~

Because every shift is a multiple of 8, a check k only meets lift indices
equal to k modulo 8. The code is therefore eight interleaved copies of one
lift-24 code, and each copy keeps the six dependencies that sum the rows of a
block row. The ranks are:

==========================================================  =========  ===========
matrix                                                      rank       of
==========================================================  =========  ===========
joint system (checks 10 to 13, parity of positions 10, 11)  2,256      2,304
parity columns                                              8,016      8,064
whole matrix (36,864 columns)                               8,016      8,064
==========================================================  =========  ===========

The parity columns reach the rank of the whole matrix, so every data word can
be encoded. The encoder sets the 48 free parity bits of positions 10 and 11 to
zero, where general shifts of lift 192 would leave six.

The whole-matrix rank is found by elimination. Checks 0 to 9 each hold a
permutation block in their own position's parity columns, so they are
independent and clear those columns from checks 10 and 11. The 2,304 remaining
rows are reduced on the joint columns, and every row combination that the joint
elimination sends to zero is checked to be zero on the data columns as well.
The check takes under a second.

Schedule replay at P = 4
~~~~~~~~~~~~~~~~~~~~~~~~

The replay follows `Lanes`_ and `Overflow port rule`_ with two details that
the RTL must share. A lane writes its pieces in the order in which it read
them. An overflow write is requested in a phase 0 in which the lane does not
read, and the grant goes to the lowest requesting column of that pipeline when
no lane reads the macro in that cycle.

=============================================  ===============
figure                                         value
=============================================  ===============
cycles replayed (first read to last write)     2,558 to 16,969
last write of pipeline A                       16,390
piece reads, both pipelines                    30,912
word registers in use per lane, at most        3
overflow reads                                 3,264
overflow reads of one macro in one cycle       at most 1
longest wait of an overflow write              2 steps
least gap from a write to a read of its word   4 cycles
=============================================  ===============

The least gap counts from the cycle of the write to the cycle of the next read
of the same word in the sequential order, over both pipelines. It is 4 cycles,
so the hazard compare, which looks one cycle ahead, never sees a write that is
issued in the cycle before the read.

At P = 8 the same table fails the replay. A lane needs up to 7 word registers
and 33 reads come before the write of their word, which agrees with P = 8 not
being a decoding configuration. We also looked for one table that passes both
replays. With the lane rules of both sizes only 96 shift triples remain for
columns with ``c mod 3`` of 0 or 1 (216 for the others), and in 583 attempts
the search never placed all of columns 10 to 15, so no such table is known.
