Route 09: clock tree stretches held to 80 um
============================================

Run: ``make gds THREADS=8`` from synthesis on commit ``551b942`` (RTL frozen
at ``0dcd585``), then ``make check_floorplan`` and ``make final_checks
THREADS=4``. The same flow at 4 threads in a separate build folder gave the
same figures at every stage. This is the layout of the whole sign-off run
in ``signoff_03.rst``.

Cause
-----

In route 08, 22 clock pins of the gated pipeline trees went over the 90 ps
that the constraints set on clock paths at SS, up to 137.4 ps, because the
routed nets between tree levels came out 1.4 to 1.7 times as long as the
tree builder's estimate. The tree builder now places a buffer at least
every 80 um along each stretch of the tree (``-distance_between_buffers 80``
in ``flow/ldpc_tile/cts.tcl``), which leaves room for the detours around the
memories.

================================  ===========  ===========  ===========
figure                            route 08     route 09     note
================================  ===========  ===========  ===========
clock buffers, main tree          n/a          7,311        5,490 at the leaves
setup WNS placed (SS)             -8.5         -8.5         placement unchanged
setup WNS after the tree (SS)     +0.3         +1.2         TNS 0; hold +6.5
setup WNS on global routes (SS)   -34.9        -41.4        TNS -5.69 ns; hold +5.1
setup WNS routed, before the ECO  -39.1        -37.8        TNS -0.30 ns
hold WNS routed, before the ECO   -4.2         -3.6         TNS -4.8 ps
setup WNS after the ECO (SS)      -7.3         -3.5         TNS -0.057 ns
hold WNS after the ECO (FF)       +10.7        +6.9
clock pins over 90 ps (SS)        22           2            worst 91.2 ps
router violations                 0            0
gcell edges over adjusted cap.    485          143, 116     all with free tracks
                                                            (first and repaired
                                                            global route)
design area (um2)                 n/a          87,208       72% of the core
================================  ===========  ===========  ===========

Own checks on the final layout: the floorplan check passes (67.4%
utilization placed), the scan shift passes through all 16 chains (3,127
cycles, 2,953,344 checks, 0 errors), SLVT is 19.0% of 261,665 cells (limit
25%), and hold buffers take 3.90% of the cell area, 1,522.5 of 39,079.3 um2
(limit under 7%).

Clock transition
----------------

The two pins still over 90 ps at SS are the output of the clock gate of
pipeline B's lane 14, register 2, group 4
(``u_pipe_b.g_lane[14].u_lane.g_register[2].g_group[4].u_gate.u_icg/GCLK``,
91.1 ps) and the input of the first buffer that it drives (91.2 ps): the
gate drives the root net of its subtree alone. A stronger gate at that
place is the transition ECO's fix.

Worst setup path
----------------

.. code-block:: text

   Startpoint: u_pipe_b.lane_phase[9]$_SDFF_PP0_
   Endpoint: u_edge_mem.macro_wdata_q[2380]$_DFF_P_
                         587.5  587.5   clock network delay (propagated)
        1    0.7   12.5   44.3 1036.7 v hold233452/Y (BUFx2_ASAP7_75t_R)
        1    0.8   11.6   29.6 1066.3 v hold233453/Y (BUFx2_ASAP7_75t_R)
        1    1.4   14.8   31.3 1097.7 v hold330773/Y (BUFx2_ASAP7_75t_R)
        1    1.4   14.9   32.8 1130.4 v hold333033/Y (BUFx2_ASAP7_75t_R)
        1    0.9   13.3   32.5 1182.5 ^ hold329366/Y (BUFx2_ASAP7_75t_R)
                         524.6 1202.5   clock network delay (propagated)
                                 -3.5   slack (VIOLATED)

The launching lane register is clocked 63 ps after the capturing input
stage of the edge memory, and five hold buffers, 170 ps in all, sit on the
path's tail after the owner select, where it is shared with short paths
from early-clocked registers. The hold repair places its buffers at the
endpoint's side of that merge. The ten worst paths after the ECO miss by
3.5 to 1.6 ps, all into the edge memory's input stage.

ECO trials
----------

Each trial started from the routed database of this run (``5_2_route``) and
changed only the ECO stage. None is in the committed flow.

===================================================  ========  ========  ========  ==================
trial                                                WNS (ps)  TNS (ns)  hold      clock pins over 90
===================================================  ========  ========  ========  ==================
ECO as committed (8 threads)                         -3.5      -0.057    +6.9      2
setup repair aimed 10 ps past zero (8 threads)       -6.2      -0.037    +6.9      n/a
a second setup repair after the hold repair          -3.5      -0.057    +6.9      2
(4 threads)
clock gates whose clock net reaches 85 ps at SS      -3.7      -0.057    +6.9      0
take the next drive strength (4 threads)
===================================================  ========  ========  ========  ==================

With the setup repair aimed 10 ps past zero, the repair stopped 2.0 ps
short of its aim (about +8 ps), the hold repair after it inserted 6,438
buffers, and after routing setup read -6.2 ps. In the committed flow the
setup repair stops at -1.7 ps on the wires of the routed nets and the
estimates of the changed ones, the hold repair inserts 6,410 buffers and
leaves setup at -1.7 ps (the second setup repair found 3 endpoints at that
figure and changed nothing), and the 11,693 nets routed again bring it to
-3.5 ps.

The clock gate trial upsized two gates from ICGx1 to ICGx2: pipeline B's
lane 14, register 2, group 4 (91.2 ps on its clock net) and pipeline A's
lane 1, register 0, group 6 (85.3 ps). The layout timer then reports no pin
over its slew limit. It is the candidate for the transition ECO.
