Route 08: timing repair after legalization
==========================================

Run: ``make gds THREADS=8`` from synthesis on commit ``fbca4e8`` (RTL frozen
at ``0dcd585``), then ``make check_floorplan`` and ``make final_checks``.
The same flow at 4 threads in a separate build folder gave the same figures
at every stage.

Cause
-----

In route 07 the first timing repair of the placement stopped after its
three passes with the lanes' paths into the edge memory's input stage 42 ps
short, and legalization with its slew repair left them at -47.8 ps. The
placement stage now repairs timing a second time on the legal placement,
after the slews are mended, and legalizes again.

================================  ===========  ===========  ===========
figure                            route 07     route 08     note
================================  ===========  ===========  ===========
setup WNS placed (SS)             -47.8        -8.5         TNS -0.011 ns
setup WNS after the tree (SS)     -43.7        +0.3         TNS 0
setup WNS on global routes (SS)   -65.9        -34.9        TNS -3.8 ns
setup WNS routed, before the ECO  -56.5        -39.1        TNS -1.2 ns
hold WNS routed, before the ECO   -1.5         -4.2
setup WNS after the ECO (SS)      -23.0        -7.3         TNS -0.14 ns
hold WNS after the ECO (FF)       +10.4        +10.7
router violations                 0            0
gcell edges over adjusted cap.    63           485          all with free tracks
cell area after the ECO (um2)     n/a          38,452       71% of the core with the macros
================================  ===========  ===========  ===========

Own checks on the final layout: the floorplan check passes (67.4%
utilization placed), the scan shift passes through all 16 chains, SLVT is
19.9% of 251,306 cells (limit 25%), and hold buffers take 3.09% of the cell
area (limit under 7%).

The worst paths after the ECO are the same family as before, now a few
picoseconds short:

.. code-block:: text

   u_pipe_b.g_lane[0].u_lane.write_pointer[0] -> u_edge_mem.macro_wdata_q[4266]   -7.3
   u_pipe_b.g_lane[0].u_lane.write_pointer[0] -> u_edge_mem.macro_wdata_q[4108]   -6.8
   u_pipe_b.lane_return[6]                    -> u_edge_mem.macro_wdata_q[4330]   -5.3
   u_pipe_a.g_lane[5].u_lane.write_pointer[0] -> u_edge_mem.macro_wdata_q[4329]   -4.2
   u_edge_mem.g_post[16].u_ram.u_macro        -> u_pipe_b.g_lane[6]...value[19]   -4.1

On the worst one the launching register is clocked at 585 ps and the
capturing one at 476 ps: the lanes of pipeline B sit behind the pipeline's
clock gate, whose tree runs 14 levels deep, and its routed nets came out
longer than the tree builder's estimate.

Clock transition
----------------

At SS, 22 clock pins exceed the 90 ps that the constraints set on clock
paths, the worst 137.4 ps at ``clkbuf_leaf_7_u_pipe_a_g_cnu_3__u_cnu__0632_/A``;
most lie in the gated trees of the two pipelines. The tree builder's
estimate had them all within the limit: on the five worst nets the routed
wire capacitance is 1.4 to 1.7 times the estimate (30.3 fF estimated
against 47.7 fF extracted on the worst), and the edge at the far pins about
twice as slow (70.6 ps estimated, 137.4 ps extracted).

ECO and tree trials on the routed database of this run (4 threads, each from
``5_2_route`` or ``4_cts``), none kept:

=============================================  ===========  ===========  ==================
trial                                          WNS (ps)     TNS (ns)     clock pins over 90
=============================================  ===========  ===========  ==================
ECO as committed                               -7.3         -0.14        22
a second repair round on new extraction        -7.3         -0.14        n/a
repair with cell moves allowed                 -7.3         -0.14        22
buffer halfway along each clock net over       -50.4        -7.30        9
80 ps
clock nets over 80 ps routed at twice the      -30.8        -4.15        26
width and spacing
clock wire estimate 1.5 times M5's for the     (tree unchanged: the builder does not read the estimate)
tree
=============================================  ===========  ===========  ==================

The halfway buffers sharpened the edges but each added 35 to 45 ps to its
branch: two of them landed on the launch branch of the worst path above.
The wide rule made the edges slower, not faster. The clock transition stays
open for the transition ECO.
