Design review
=============

The plan was reviewed twice by engineers who had only the requirements and the
plan, and who worked concrete cases through it. Each finding below holds for
the plan as it stood. The specification now carries the fix, and the last column
names the test or run that covers it. Severity is the reviewers'.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The next frame's loader wrote position 0 while the current frame's
       pipeline A and unpacker still read it. Every frame at the sustained
       rate was wrong.
     - high
     - Frames hand over position by position: unpacker reads, loader writes,
       the next pipeline reads. The channel buffer keeps a beat until the next
       frame's beat replaces it.
     - Bench run ``workload``: frames at exactly the frame spacing, bit-exact
       against the model. Specification, Frame timeline.
   * - DR-2
     - Posterior reads every step needed 64 macro accesses per step against 36,
       and without a write mask a later step overwrote earlier updates.
     - high
     - Lanes read and write whole words once per row and update them in place;
       each column has its own macro.
     - Model schedule replay (``model/ldpc_model.py check``); RTL port-error
       count read as ``HAZARD_COUNT`` = 0 in every bench run.
   * - DR-3
     - In a termination slot, consecutive rows reread a word of position 0
       before its write.
     - high
     - Row orders 0, 2, 1 (T01) and 1, 2, 0 (T1312) and a hazard rule on the
       shifts, proved by the replay; the arbiter's compare covers pending
       writes of both pipelines.
     - Model schedule replay; ``HAZARD_COUNT`` = 0 in every bench run.
   * - DR-4
     - Early finish on parity alone stopped on a non-codeword when a later
       update flipped a posterior.
     - high
     - Early finish also needs no sign change in the six-slot window, and the
       decision is final.
     - Bench run with the model's ``dr4`` frame, on which a parity-only rule
       stops on a non-codeword.
   * - DR-5
     - Twelve channel macros stacked did not fit the die height, and posterior
       rows shared by both pipelines left narrow channels.
     - high
     - Macros stay R0 or MY in mirrored pairs; posterior macros are column
       macros placed near both pipelines' lanes.
     - First placement picture and the floorplan check script.
   * - DR-6
     - Hold at 6,824 macro inputs would have needed about 34,000 hold buffers.
     - high
     - Macro clock pins are fed about 50 ps ahead of the registers that launch
       into them.
     - Hold report at the fast corner after the clock tree; hold-buffer area
       script.
   * - DR-7
     - The cell estimate was too low for the lane windows and fixed structure.
     - medium
     - The specification derives per-unit counts, and P is set from the first
       synthesis.
     - Run record ``runs/first_synthesis.rst``.
   * - DR-8
     - The joint parity system of positions 10 and 11 can never be full rank.
     - medium
     - Elimination with free parity bits at zero; shifts accepted only when the
       parity columns reach the whole matrix's rank.
     - Model rank check and encode-then-syndrome test (``selftest``).
   * - DR-9
     - An offset written during a decode changed the messages mid-frame.
     - medium
     - The offset is latched when pipeline A starts a frame's first sweep.
     - Bench run that writes the offset over the ring during a decode, checked
       bit-exact.
   * - DR-10
     - Clock gates closed through a reset left stale enables behind them.
     - medium
     - Every clock gate is open while its domain is in reset, and a pipeline
       is gated only after it drains.
     - Bench run with a clk reset after an early finish, then a frame at the
       first accepted edge.
   * - DR-11
     - A clk reset during a counter read could corrupt the ring's snapshot.
     - medium
     - Held crossing registers have no reset; beats in reset are dropped and
       not counted. The snapshot loads only while the acknowledge is low, and
       a clk reset lowers the acknowledge only after the request falls.
     - Timed testbench ``tb/ldpc_ring_handshake_tb.sv`` of the A0 repairs
       (``make eco_bench`` runs it as ``make handshake_race`` in the
       repaired copy): the ring node with both synchronizers at clk
       677.9 ps and ring_clk 5 ns, a 4-cycle clk reset swept over 60 ns in
       100 ps steps; it fails on a copy within one clk period of a snapshot
       change, or on a stopped handshake.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - In slot {0,1} all of pipeline A's lanes used one group of three
       posterior macros, which offered fewer accesses per row than the lanes
       needed; the deficit grew over eight sweeps past the latency margin.
     - high
     - Posterior words are mapped by column: column macro c serves lane c of
       both pipelines on alternate cycles, so a termination slot loads each
       macro no more than a middle slot does. The overflow macros take one
       lane read per cycle by the shift rule.
     - Model schedule replay (overflow reads per cycle, registers per lane);
       RTL port-error count read as ``HAZARD_COUNT`` = 0 in every bench run.
   * - DR-13
     - A cancelled early finish left the pipelines idle for at least their
       depth; resuming broke the fixed budget or the port proof.
     - high
     - The decision is final: posterior writes of later slots are dropped,
       and decoding never resumes.
     - Bench runs ``converge`` and ``dr4`` bit-exact against the model, which
       implements the same rule.
   * - DR-14
     - A loader reading eight consecutive beats a cycle in order fell to one
       beat a cycle while the next frame arrived, too slow for pipeline A.
     - high
     - The loader reads the eight macros of a group in one cycle except the
       one being written, whose beat follows a cycle later, so a group never
       takes more than two cycles; a missed deadline is a schedule error.
     - Bench run ``workload`` at exactly the frame spacing, bit-exact.
