Placement 01: first full-size placement
=======================================

Run: ``make place`` on the netlist synthesized from the complete RTL
(152,556 cells before the CNU was trimmed), floorplan as committed in
``flow/ldpc_tile/``, slow corner with scan flops, clock gates, 5% derates and
20 ps setup uncertainty, 8 threads.

Result: worst setup slack -118.1 ps, total -48.5 ns over 1,373 endpoints,
against the stage target of -34 ps. After stitching the 16 chains: -130.7 ps.
Utilisation 68.1% after 13,700 repair buffers and the taps. A trial global
route left one overflowing edge; demand peaks at 142% in the lane column of
columns 8 to 15. Placement took 96 s and 2.8 GB.

The first floorplan tried the plan's bands of macros along the north and
south edges. On an earlier netlist it gave -934 ps, with the lanes of columns
8 to 15 scattered far from their macros. The column stacks, with each half's
lanes between its two mirrored stacks and the CNUs in a middle column, took the
same netlist to -545 ps and the final RTL to -118 ps.

Worst path (report at the slow corner, ideal clocks):

.. code-block:: text

   Startpoint: u_pipe_b.g_capture[3].value[31]
   Endpoint: u_pipe_b.g_cnu[3].u_cnu.extrinsic_first[115]
     55.3   55.3 ^ .../QN (SDFHx1_ASAP7_75t_L)
    ... five buffers over 201 um ...
    280.2 ^ remap132749/Y (OR2x2_ASAP7_75t_SL)
    398.9 v u_pipe_b.g_cnu[3].u_cnu._07486_/Y (AO221x1_ASAP7_75t_SL)
    ... four buffers ...
    747.7 ^ .../extrinsic_first[115]/D
   -118.1   slack (VIOLATED)

============  =====================================================  ======================
slack (ps)    start to end                                           logic / buffers / wire
============  =====================================================  ======================
-118          captured feed group to CNU extrinsic (201 um)          297 / 308 / 90
-111          pipeline A ``running`` to overflow macro write data    276 / 260 / 139
-99           pipeline A ``running`` to a column macro address       269 / 263 / 130
-90           pipeline A ``c5_valid`` to a lane's write pointer      229 / 302 / 134
-86           arbiter offset to CNU sums (six paths, 224 um)         437 / 142 / 76
-82           arbiter hold to a column macro address                 417 / 92 / 121
-70           termination flag to every CNU's extrinsic (299 um)     367 / 192 / 87
============  =====================================================  ======================

Diagnosis: the floorplan is not the limit. Control registers with fanouts of
hundreds (``running``, ``phase``, ``hold``, ``stop``, the termination flags)
drive the macro pins and the CNUs' first stage through long buffer chains, and
the lanes' macro requests are decided combinationally in the cycle of the
access. The offset, fixed for a whole decode, crosses the die into every
CNU's adders.

Fix: in the RTL, per-CNU registered copies of the offset and the termination
flags, replicated control registers per lane group, macro requests decided
one cycle ahead into registers, the overflow write grant decided a cycle
early, and the CNU's first and fifth cycles rebalanced. The result is in the
next placement record.
