ECO 02: the ring reset synchronized both ways, stronger clock leaves at the outputs
===================================================================================

Two mends go into the repaired tile in one layout run, so that it is signed
off once: a fault of the ring reset in the repaired RTL, and the one miss of
sign-off 10, the port skew of ``clk`` at FF.

Ring reset inside a setup window
--------------------------------

The node's output register has no reset and loads on
``last_bit & !ring_rst``. ``ring_rst`` came from a synchronizer whose flops
``ring_rst_n`` cleared at once, so it could rise a few ps before the edge
that samples a packet's 30th bit. Each of the 30 flops then settles on its
own, and the register can hold a mix of the packet and the shifted bits,
which leaves as another packet. We now pass ``ring_rst_n`` through a
two-flop synchronizer in both directions (``ldpc_sync`` in ``ldpc_tile.v``,
``eco/a0_repairs/rtl.patch``), so every ring register sees its reset change
only just after a ``ring_clk`` edge. The node takes the reset at the third
edge that samples ``ring_rst_n`` low; release is unchanged. The interface
states the new edge.

The test is ``tb/ldpc_ring_reset_race_tb.sv`` (``make ring_reset_race``,
part of ``make eco_bench``). It runs the whole tile in the simulator,
sends write(CONTROL, 3) with hops 1 and lets ``ring_rst_n`` fall from
200 ps before to 200 ps after the edge of the 30th bit, in 1 ps steps. A
point fails when the output register's input changes less than 60 ps
before an edge (the SS setup of its scan flop, SDFHx1, 59.8 ps), when the
packet leaves changed, or is lost though due, or when CONTROL does not read
1 afterwards. In the simulation each flop hit inside the window takes a
random value, as a real flop may.

==========================================  ===========================  ===========
RTL                                         points failed                result
==========================================  ===========================  ===========
repaired, before this mend (``2a130ff``)    200 of 401                   FAIL
repaired, with this mend (``fc03af7``)      0 of 401                     PASS
==========================================  ===========================  ===========

The first row ran the check of ``fc03af7`` with ``RING_RACE_RTL`` on the
``rtl/`` folder that ``make eco_src`` makes at ``2a130ff``. Before the
mend, 59 points changed the input 1 to 59 ps before the edge,
53 packets left changed (for example ``00004202`` for ``00006203``), and
144 were lost: under the old rule the node took the reset at the first
edge after the fall, so a fall up to 200 ps before the edge lost the
packet, which the new rule lets leave whole. In the tile bench the ring
model takes the reset at the new edge, and its ring source, which stands
for the tile upstream under the same reset, no longer cuts a packet it
has begun. All eight bench runs, the handshake check and the race check
pass on the mended RTL. The eight runs may not tell the two RTLs apart:
from their stimulus, none puts a packet's 30th bit on the edges around the
start of a reset, and they were not run on the RTL before the mend.

For the clk domain we listed every register without reset, memory write
and clock gate enable that ``rst`` reaches combinationally
(``make reset_cones``). Of 1,538 register cells without reset, 277 are
reached: 95 load a constant in reset and 182 hold through it (the lanes'
plan registers and the check-node pipelines' control fields). A held one
can keep a mixed value, but it is read only behind valid bits that the
reset clears, and it is written again before use. No macro pin depends on
``rst``, and the 875 clock gates it reaches are all open in reset. The
counter snapshot, which keeps its content through a clk reset, loads only
under the handshake. So ``rst_n`` keeps its asynchronous assertion. This
is a listing read against the RTL, not a proof.

Port skew of the output registers
---------------------------------

In sign-off 10 five output registers on ``clkbuf_leaf_74_clk`` were clocked
34.6 ps after the mean of all ``clk`` sinks at FF, against 33.9 ps. The
layout timer, FF only, propagated clocks, on the same database reads the
same picture (35.0 ps). Its three leaves below ``clkbuf_leaf_17_clk``
(74, 77 and 78) clock most of the late output registers. The table comes
from a scratch session of that timer, with each buffer swapped on the
routed ECO 01 database and no new extraction; its script is not in the
tree, so only the kept row is rebuilt (by ``make eco_layout``, and
measured by sign-off 11 at 30.9 ps).

========================================  =========  =================================
change (layout timer, FF)                 worst      at
========================================  =========  =================================
none (ECO 01)                             35.0 ps    ``out_data[22]``, leaf 74
leaf 74 BUFx6f                            33.9 ps    ``out_data[16]``, leaf 77
leaves 74 and 77 BUFx6f                   31.9 ps    ``out_data[48]``, leaf 78
leaves 74, 77 and 78 BUFx6f (kept)        30.5 ps    ``out_data[19]``, leaf 85
the same and parent BUFx16f               30.5 ps    ``out_data[19]``, leaf 85
========================================  =========  =================================

A stronger leaf loads the common parent more, so each upsized leaf makes
its siblings a little later. We kept the three leaves at BUFx6f. The
nearest input register stays 4.6 ps from the mean.

The ECO stage
-------------

Run: ``make eco_layout THREADS=8`` at ``1d75de5``, 72 s. The two flops of
``u_ring_rst_sync`` become DFFHQNx1 without clear in the old flops' places,
under the names synthesis gives them; the first samples ``ring_rst_n``.
The three leaf buffers are upsized and placed again. The routed repair then
started from the usual -181.9 ps of the router's patches, and took two
rounds; the first ended at +1.7 ps, since the earlier clock on the three
leaves takes time from the paths into their registers.

================================  ============  ============
figure                            ECO 01        ECO 02
================================  ============  ============
setup WNS at SS (layout timer)    +5.0 ps       +4.8 ps
hold WNS at FF                    +10.2 ps      +10.2 ps
cells placed by the edit          172           177
router violations                 0             0
placed cells moved                0             42
================================  ============  ============

The moved cells are the two re-placed leaf buffers and 40 cells that the
routed repair shifted by at most 0.27 um when it resized their neighbours
(318 cells resized in all, 1,823 nets routed again as the frozen check
counts them). The frozen check passes with these cells named in
``frozen.except`` and its reason (``signoff run ... --only frozen``, 442 s).

The whole sign-off of this layout is sign-off 11 (``runs/signoff_11.rst``),
whose verdict a stale pending row spoiled, and sign-off 12
(``runs/signoff_12.rst``), which printed SIGNOFF PASS.
The 30 ring registers of ECO 01 are still not on a scan chain.
