Route 06: first detailed route, ECO and GDS
===========================================

Run: ``make gds`` on the RTL of commit ``04a4a8b`` with the floorplan of
commit ``cc0e19c`` and the changes below, 8 threads.

The first detailed route on the floorplan of route 05 took three minutes and
left 63 violations, all at fixed objects:

.. code-block:: text

   Metal Spacing | net:_29679_ inst:u_edge_mem.g_post[0].u_ram.u_macro | (100.930, 74.880) on M4
   Metal Spacing | inst:u_edge_mem.g_post[4].u_ram.u_macro inst:u_edge_mem.g_state_b[0].u_ram.u_macro | on M1 to M4
   Short         | net:_31983_ inst:u_edge_mem.g_post[9].u_ram.u_macro | (320.053, 49.008) on M4
   RightWayOnGridOnly | net:clk | (215.988, 289.332) on M5

The lowest pin of a memory lies 48 nm above its edge, so a memory stacked
on another with no gap has its first pin beside the other's obstruction. The
inner posterior pairs now stand beside the check-state macros, 14 nm apart.
The clock pin lay 12 nm off the M5 tracks. The macro stacks now keep 1.08 um
between macros and the CNU column 1.08 um from the posterior stacks on
either side, and the clock pin sits on a track.

The route stage now ends at the routed database, and a scripted ECO stage
repairs timing on extracted wires, routes the nets that the repair touched,
fills the rows and writes the final database.

================================  ===========
figure                            route 06
================================  ===========
setup WNS after the tree (SS)     -128.9
setup WNS on global routes        -155.2 (extracted, before the ECO)
router violations                 0
setup WNS after the ECO (SS)      -126.3
setup TNS after the ECO (ns)      -157.5
hold WNS after the ECO (FF)       +5.1
nets routed again by the ECO      56,854
runtimes (route, ECO, GDS)        253 s, 184 s, 45 s
================================  ===========

The layout flow now reaches GDS with no router violation. Setup is still
126 ps short; the paths are the RTL's (lane control and the loader into the
macro input stage, the CNU's sums). The same RTL gave -68.2 ps after the tree
in route 05 and -128.9 ps here, so the placement alone moves the worst slack
by some 60 ps at this RTL.
