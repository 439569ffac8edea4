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

Two ECO trials were misread and are not counted. Extraction in a session
that had read the routed database left every net without parasitics
(STA-9772), which timed the clock tree 190 ps early and showed -61.7 ps
before the repair. The ECO now writes the extracted wires to a SPEF and
reads it back; its figures then agree with timing on the sign-off
extraction's SPEF of the same layout (-123.0 ps against -126.3 ps for the
first trial's output). A full repair pass in the first trial resized 33,000
cells, moved cells and sent 57,000 nets back to the router; the ECO now
changes only cells on failing paths and moves none.

================================  ===========
figure                            route 06
================================  ===========
setup WNS after the tree (SS)     -128.9
setup WNS on global routes (SS)   -155.2
setup WNS routed, before the ECO  -144.4 (TNS -161.2 ns)
hold WNS routed, before the ECO   -4.6 (worst memory input -3.4)
router violations                 0
delay buffers taken off the       1
memory clock chain
nets routed again by the ECO      8,201
setup WNS after the ECO (SS)      -112.5
setup TNS after the ECO (ns)      -154.1
hold WNS after the ECO (FF)       +6.2
runtimes (route, ECO, GDS)        253 s, about 240 s, 45 s
================================  ===========

The layout flow now reaches GDS with no router violation. Setup is still
113 ps short, and the paths are the RTL's (lane control and the loader into
the macro input stage, the CNU's sums). The same RTL gave -68.2 ps after the
tree in route 05 and -128.9 ps here, so placement alone moves the worst
slack by some 60 ps at this RTL.
