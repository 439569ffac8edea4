Route 07: the flow to GDS at commit 92deca9
===========================================

Run: ``make gds THREADS=8`` from synthesis, on commit ``92deca9`` (the RTL of
``04a4a8b`` with the loader's abort fix, the floorplan of route 06 and the
ECO stage with its SPEF), then ``make final_checks``.

================================  ===========  ===========  ===========
figure                            route 06     route 07     note
================================  ===========  ===========  ===========
setup WNS placed (SS)             n/a          -47.8        TNS -14.0 ns
setup WNS after the tree (SS)     -128.9       -43.7        TNS -14.5 ns
setup WNS on global routes (SS)   -155.2       -65.9        TNS -20.5 ns
setup WNS routed, before the ECO  -144.4       -56.5        TNS -6.3 ns
hold WNS routed, before the ECO   -4.6         -1.5
delay buffers off the memory      1            0            worst memory hold +16.6
clock chain
setup WNS after the ECO (SS)      -112.5       -30.7        TNS -5.7 ns
hold WNS after the ECO (FF)       +6.2         +10.4
router violations                 0            0
gcell edges over adjusted cap.    72           63           none short of tracks
================================  ===========  ===========  ===========

Own checks on the final layout: the scan shift passes through all 16
chains, SLVT is 18.6% of 254,062 cells (limit 25%), and hold buffers take
3.34% of the cell area (limit under 7%).

The two runs differ in RTL only by one gate in the loader, yet their worst
slack after the tree is 85 ps apart. The paths that miss are the same in
both: a lane's write pointer, load select or history register, or the
loader's write buffer flag, through the edge memory's owner select into the
memories' input stage (``u_edge_mem.macro_wdata_q`` and ``macro_addr_q``).
How close each lane's logic lands to its macro decides them, so at this RTL
placement alone moves the result by that much. The worst paths after the
ECO:

.. code-block:: text

   u_pipe_b.g_lane[0].u_lane.write_pointer[1] -> u_edge_mem.macro_wdata_q[4181]   -30.7
   u_pipe_b.g_lane[0].u_lane.write_pointer[0] -> u_edge_mem.macro_wdata_q[4301]   -25.3
   u_pipe_b.g_lane[7].u_lane.load_select[1]   -> u_edge_mem.macro_wdata_q[4137]   -23.4
   u_in_packer.u_loader.write_buffer          -> u_edge_mem.macro_wdata_q[3811]   -23.2

Three RTL rounds on separate branches each removed the families they aimed
at (the pipeline's control into the lanes' requests, the loader's next word
and grant, the CNU's sums) and each left the tile worse after the tree
(-103.1, -157.0 and -115.8 ps against -87.8 ps at the time), because new
paths into the same input stage or longer wires took their place. None was
kept. The lasting cure is in the edge memory: the owner select of 256-bit
words sits between every requester's register and the input stage, and
lanes that offer zero unless they request would let the column data be an
OR of the offers, as the column macros already do for the two pipelines.

ECO variants on the same routed database (4 threads, each from
``5_2_route``):

================================  ===========  ===========  ===========
ECO repair                        WNS (ps)     TNS (ns)     nets rerouted
================================  ===========  ===========  ===========
failing paths, no threshold swap  -30.7        -5.7         3,907
failing paths, threshold swaps    -23.0        -4.9         4,230
all paths, threshold swaps        -21.5        -2.8         56,528
================================  ===========  ===========  ===========

The ECO now swaps thresholds on failing paths (SLVT stays at 18.6% of the
cells). The pass over all paths gains 1.5 ps more but sends thirteen times
as many nets back to the router, so it is not used.
