Route 15 and ECO 01: the A0 repairs, as a new run and as a gate ECO
=====================================================================

Three faults were found in the A0 RTL after layout: an abort in the cycle of
a position release left that position owned, a ring reset could make the
node frame on a data bit or cut a leaving packet, and a clk reset could let
the counter snapshot reload under the ring side's copy. Their mends are
``eco/a0_repairs/rtl.patch``, with the tests in ``eco/a0_repairs/tb.patch``.
This record covers the two ways the mends were laid out.

Route 15: a new run of the mended RTL
-------------------------------------

Run: ``make gds THREADS=8`` with the mends in ``rtl/`` and the floorplan
typed in at the frozen outline (the flow of commit ``c541562``). Every
stage's script was that of route 14.

================================  ===============  ===============
figure                            route 14         route 15
================================  ===============  ===============
synthesized cells                 156,075          157,190
placement, WNS / TNS (ns)         -8.5 / -0.011    -27.5 / -2.22
after the clock tree              -0.5 / -0.001    -100.7 / -82.9
routed, before the ECO stage      -35.4 / -5.18    -116.6 / -103.5
hold at FF after the clock tree   +6.2             +6.1
================================  ===============  ===============

Synthesis changed more than the ring node and the arbiter: the two pipelines
and the edge memory came out about 1,600 cells larger, with the same clock
estimate (met by 2 ps). The setup repair after the clock tree started at
-131.5 ps on the lanes' paths into the edge memory's input stage (route 14:
-111.8 ps), whose registers are clocked about 74 ps before the lane
registers that launch into them (497.3 against 571.6 ps at SS). Its first
sizing step made the worst path worse (-154.4 ps, now at ``out_status[0]``),
and the repair then judged the target out of reach and took fewer steps.
It ended at -104.8 ps; route 14's buffering steps had taken the same paths
from -108.5 to -0.5 ps. The run was stopped in its ECO stage.

Two trials with the repairs at high effort, from route 15's placement and
from a new one, were not kept:

======  ==========================================  =================  =================
trial   change                                      placement          after the tree
======  ==========================================  =================  =================
t1      high effort in the clock tree stage         -27.5 / -2.22      -110.4 / -133.2
t2      high effort in placement and the tree       -21.9 / -0.281     -96.7 / -96.2
======  ==========================================  =================  =================

Closing a new run would take its own round of work on the tree's skew into
the input stage. The mends touch a few hundred gates, so they were laid out
on route 14 instead, and ``rtl/`` went back to the frozen RTL.

ECO 01: the mends as gates on route 14
--------------------------------------

Run: ``make eco_layout THREADS=8``, from route 14's final database; the
figures are those of the stage as committed after ``d8c2f09``. ``flow/ldpc_tile/eco_a0_repairs.tcl`` puts the new logic
behind the registers whose next state changes:

* ``pos_owned[k]``: an AND with "the unpacker does not release position k
  in this cycle" (a 4-input match of the release index, 41 cells for the 12
  positions);
* the acknowledge: one AOI21, next = request and (not rst or acknowledge);
  its old next-state gate is removed;
* ``out_shift[0]`` to ``[28]``: an OR that passes ``out_shift[i + 1]`` in
  a ring reset (NOR2 and OR2 each);
* the last 29 sampled ring bits in new registers, each fed through an
  inverter from the previous one's QN so that it holds its bit, their zero
  test, the framing register and the gate on the node's input. The new
  registers take the names that synthesis gives the RTL's registers
  (``u_ring_node.recent_bits[k]$_DFF_P_``, ``u_ring_node.framing$_SDFF_PP0_``),
  so that the equivalence checks pair them.

172 cells are added and one is removed. Only the new cells are placed (33
of them moved up to 8.4 um to a free site), the 255 nets whose pins changed
are routed again with the others kept, and the routed repair of the main
ECO stage, finding two pins over their capacitance limit, inserts 15
buffers in 12 nets and resizes 8 cells.

================================  ============  ============
figure                            route 14      ECO 01
================================  ============  ============
setup WNS (SS), layout timer      +5.0          +5.0
setup TNS (ns)                    0             0
hold WNS (FF)                     +10.2         +10.2
router violations                 0             0
stage time                        276 s         about 110 s (8 threads, 6.6 GB)
================================  ============  ============

An extraction straight after the router's patches read the clk reset
synchronizer's output net, which now also drives the acknowledge's AOI21
across the die, with 46 fF and 514 ps of slew, and -181.9 ps at SS; the
database as written reads 69.5 ps on that output and +5.0 ps overall, and
the stage no longer reports that intermediate reading.

``make picture_eco`` draws ``doc/layout.png`` from the ECO's final DEF, byte
for byte. The ECO netlist against the repaired RTL, and the sign-off of the
repaired tile, are in ``runs/signoff_09.rst``.
