First synthesis and the sizing decision
=======================================

Run: ``make synth`` and ``make synth_cnu8`` on commit ``0bec682`` (RTL complete,
testbench bit-exact), slow corner, 677.9 ps, 8 threads.

=====================  ==============  ==============
unit                   CNU_COUNT = 4   CNU_COUNT = 8
=====================  ==============  ==============
u_pipe_a               46,739          62,289
u_pipe_b               46,721          62,373
u_edge_mem             24,980          25,749
u_in_packer            3,936           3,929
u_meet_arb             2,816           2,845
u_out_unpack           2,095           2,089
u_ring_node            1,117           1,132
total cells            135,366         167,238
registers              37,991          44,719
area with macros, um2  69,018          73,433
SLVT share             7.6%            9.0%
=====================  ==============  ==============

CNU_COUNT is set to 4. It is the count nearest the requirements' estimate of
about 82,000 cells, and it is also the only size whose port plan and schedule
replay hold (see the specification's Sizing section). Even so the tile is 65%
above that estimate. The requirements' two figures (82,000 at six units and
48,000 at three) imply about 14,000 cells that do not scale with the unit
count. Here the part that does not scale is about 100,000 cells: the 32 lanes
hold 24,576 word flops with a load select on each bit, and the edge memory
carries 256-bit selects for the two pipelines, the loader and the overflow
macros. A CNU costs about 2,500 cells, so each unit fewer per pipeline saves only
about 5,000.

The count also matters to sign-off, which on this machine has fitted about
110,000 cells in one level on ASAP7. With scan, clock tree and repair the
placed tile will be near 150,000 cells, so a whole sign-off run may not fit
in memory; it is run in groups where needed and the result is recorded.

The synthesis log's own lines are kept with the tool layer, in
``tools/logs/synthesis.txt``. By its estimate of the layout the clock is met
with 3 ps to spare. Without that estimate, ideal clocks and wires by fan-out
give -177 ps, all of it on the overflow macros' write data and address, which
run from the lanes' write pointers through the overflow write arbitration
and a 256-bit select to the macro pins. Those paths are the first RTL fix (see
``place_01.rst``).
