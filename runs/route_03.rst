Route 03: loader queue and lane plan flag, not kept
===================================================

Run: ``make route THREADS=8`` on an RTL change on top of commit ``04a4a8b``,
which was not kept (the RTL stays at ``04a4a8b``).

The change aimed at the two worst paths of route 02. The loader's single word
register became a two-word queue offered to the edge memory from registers,
with one grant register per macro, so no grant fed back combinationally into
the loader's request. The lane registered a flag with its plan index so that
``plan_read`` no longer decoded ``plan_index + 1``. All seven bench runs
passed.

================================  ===========  ===========
figure                            route 02     route 03
================================  ===========  ===========
synthesized cells                 155,917      157,649
setup WNS after the tree (SS)     -87.8        -121.5
setup WNS on global routes (SS)   -528.8       -553.2
================================  ===========  ===========

Both targeted paths left the worst list (the grant register to the loader
queue fell to -56 ps in a separate timing run on the same database), but the
paths behind them were as long:

.. code-block:: text

   u_pipe_b.g_lane[10].u_lane.history_register[2][1]
     -> u_edge_mem.macro_wdata_q[4455]                          -553.2
   u_pipe_b.g_lane[10].u_lane.plan_group[1] -> feed_value[31]   -533.9
   u_edge_mem.overflow_read_last[10] -> lane word registers     about -480

Decision: not kept, since it lost 34 ps after the tree for no gain at global
route. The remaining paths are the overflow macros' write-data tree and
read-data select, which span eight lanes of both pipelines. They need
pipelining or a split per half, which changes the lane contract for overflow
words and the schedule replay, so it is specification work first.
