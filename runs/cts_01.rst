Clock tree 01: memories ahead of the registers
==============================================

Run: ``make cts`` on placement 02's database (the netlist of commit
``5b058b4``), 4 threads.

The memories' clock pins are taken off ``clk`` before the register tree is
built and get a balanced tree of their own, whose root is delayed until the
memory pins lead the register leaves by 50 ps at the fast corner.

================================================  ==============  ==============
figure                                            SS              FF
================================================  ==============  ==============
register clock latency (ps)                       535 to 568      about 296
memory clock arrival (ps)                         480 to 497      242 to 257
memory lead over the registers (ps)               113             47
register skew (ps)                                33              n/a
clock pin slew, worst (ps)                        72.7            n/a
ring_clk latency / skew (ps)                      127 / 1.3       n/a
setup WNS / TNS                                   -204 / -240 ns  n/a
hold WNS                                          n/a             +0.7
================================================  ==============  ==============

Hold repair added 4,910 buffers, 1.20% of 33,215 um2 of cell area
(``scripts/check_hold_buffers.py``, limit 7%); on an earlier netlist only 72
of them sat on macro inputs, so the early memory clock does what DR-6 asked.
SLVT is 19.6% of cells (``scripts/check_vt_share.py``, limit 25%). Ordering
the chains west to east in slices, with flops behind one clock gate kept
together, took the hold buffers from 29,555 (6.2% of area, two thirds on
scan-in paths) to this figure. The scan shift simulation passed on the
stitched and clock-tree netlists.

Cause of the setup loss: the memories lead by 113 ps at the slow corner, not
the 50 ps the specification plans, because the lead is set at the fast
corner and scales. Every register-to-macro path pays it; the worst path is
``u_pipe_a.phase`` to ``g_post[17]`` ``wd_in``. The fix is on the RTL side
(registers at the macro pins, see ``place_02.rst``); the lead target in
``cts.tcl`` can then trade back if hold allows.

An estimate of static IR drop with OpenROAD's analysis on this grid, 607 mW
at SS with default activity and bumps every 43.2 um per rail, gave a VDD
median of 2.9% and a worst of 17% at a rail without vias next to
``g_post[7]``; VSS worst 9.1%. This is not the sign-off figure, which needs
a routed layout and the workload's activity; it says the grid near the
macros needs work.
