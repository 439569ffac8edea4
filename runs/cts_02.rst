Placement 03 and clock tree 02: input registers at the macros
=============================================================

Run: ``make cts`` on commit ``04a4a8b`` (155,917 synthesized cells, 46,138
registers), same floorplan and settings, 8 threads.

Placement 02 and clock tree 01 showed that every register-to-macro path paid
a wide select in front of the macro pin, and after the tree also the
memories' clock lead. This round gave every posterior macro an input
register stage loaded with the next cycle's chosen request, made the
unpacker capture sign bits per macro, registered the lane's feed group in
phase 0, and moved the hazard compare to the columns.

================================  ===============  ===============
figure                            before (01/02)   after (02/03)
================================  ===============  ===============
synthesized cells                 138,622          155,917
placed WNS / TNS (SS)             -164.2 / -58.1   -156.5 / -74.5
placed failing endpoints          1,037            1,684
after the tree WNS / TNS (SS)     -204 / -240      -87.8 / -97.6
hold after the tree (FF)          +0.7             +5.0
SLVT share                        19.6%            17.7%
hold buffers, share of cell area  1.20%            1.04%
================================  ===============  ===============

The placed figures hardly move, because the new input stages now end the
long selects in front of the macros; but those paths no longer reach the
macro pins, so after the tree they stop paying the memories' lead and the
worst slack halves. The worst path after the tree is register to register:

.. code-block:: text

   The worst path runs from u_pipe_a.current_k[0]/CLK to
   u_edge_mem.macro_addr_q[22]/D, with slack -87.810.

The memories' clock pins arrive at 205 ps against 545 ps at the registers at
SS; the lead is set at FF and grows at SS, and with flops on every macro pin
it costs no setup. The tree report still lists ten pins over the 120 ps
transition limit, the worst 156.8 ps at a repair buffer, which the route
stage's repair must take.

Next: the overflow write request and winner from registered flags,
replicated ``running`` and ``read_arm`` per lane group, and the hold OR path;
then routability (``route_01.rst``).

Early sign-off of this layout (``signoff run --early`` on the stitched,
placed DEF of commit ``04a4a8b``, as the landing check runs it):

.. code-block:: text

   PASS  placement    2 of 2 items passed
           note: only taps were judged, by the rows and by the 220843 of 220843 cells that lie on one
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=1.9958e+05 exceptions=10 excepted_endpoints=536
   SIGNOFF PARTIAL ldpc_tile (not signed off): 4 passed
