Route 12: wider M8 and M9 straps as a power ECO on the route 10 layout
=======================================================================

Run: ``make gds THREADS=8`` on commit ``0366032`` (RTL frozen at
``0dcd585``). Every stage up to the routed database is that of route 10
(``runs/route_10.rst``; their inputs are unchanged, so make redid only the
ECO stage), and the ECO stage now ends with ``flow/ldpc_tile/top_straps.tcl``.
This is the layout of ``runs/signoff_07.rst``.

Cause
-----

Sign-off 06 read a static drop of 5.01% on VDD at the north row of state
memories and 4.57% on VSS at the south row, against 3%. The bump array puts
its last VDD row 50 um below the die's north edge and its first VSS row
45 um above the south edge, and the M8 and M9 straps (1.6 um every 21.6 um)
carry the current of those rows that far. The memories' own grid adds
little: the cells of the top row near x = 215 um read 3.0% as well.

IR trials
---------

Each trial took the final database of route 10, took up its supply wiring,
built the grid again with one change, and ran the sign-off's own IR script
(``build/signoff/full/ir/VDD.tcl`` and ``VSS.tcl`` of sign-off 06, with the
database and the feed points replaced), at 2 threads, about 7 minutes a
supply. None of this is in the flow; the scratch scripts were not kept.

=====  =======================================================  ======  ======
trial  grid and bump points                                     VDD %   VSS %
=====  =======================================================  ======  ======
A      route 10 as built (reproduces sign-off 06)               5.01    4.57
B      as A, both bump arrays centred on the die                3.98    5.67
C      M8 and M9 2.0 um every 10.8 um, arrays centred           1.53    2.34
D      M8 and M9 2.0 um every 10.8 um, the specified array      2.46    1.82
E      M8 and M9 2.0 um every 7.2 um, the specified array       1.87    1.51
=====  =======================================================  ======  ======

The rule deck caps M8 and M9 at 2.0 um (M8.W.5, M9.W.5), so more metal
means more straps. A strap pitch of 7.2 um is a sixth of the bump pitch, so
``scripts/bump_sources.py`` still puts the same 540 points a rail on straps
of their own net. E was taken; the specification's bump array is unchanged.

E at the power grid stage: not kept
-----------------------------------

Built in ``pdn.tcl``, grid E changed the placer's result (69,663 of the
placement's component lines differ), although no signal runs above M7: the
tree step ended at -37.5 ps (TNS -9.03 ns) against -0.5 ps, and the ECO at
-15.5 ps (TNS -2.05 ns, hold +10.8 ps) against -3.5 ps. Placement with the
old grid, run again from route 10's power grid database at 8 threads,
matched route 10's placement line for line, so the difference is the grid's.

E as a power ECO: kept
----------------------

``top_straps.tcl`` runs after fill on the routed database: it takes up the
supply wiring and its M9 pins, builds the grid of ``pdn.tcl`` with the new
M8 and M9, and stops unless the supply shapes on M1 to M7 (261,991) are
exactly those it took up. Its first run stopped there: the grid builder
ends each M7 strap at the last M8 strap that it meets, so 41 M7 straps came
out longer (40 by 0.2 um at the top of the die, one VDD strap by 15 um over
``g_state_a[6]``). The script now gives those straps their routed ends and
takes out the 44 vias to M8 that no longer stand wholly on M7; the second
run passed the check. The final DEF's COMPONENTS and NETS sections are
byte for byte those of route 10: no cell and no signal wire changed.

Useful skew trials: not kept
----------------------------

Five versions of a useful-skew step in the ECO (trials e to i, on route 10's
routed database, 4 threads, 250 to 370 s each) moved the capture registers
of the last setup misses behind a BUFx2 delay buffer on their leaf net.
These registers launch only into the memories, with 90 to 280 ps to spare.

=====  ===========================================================  ======  ========  =======
trial  change                                                       setup   TNS (ns)  hold
=====  ===========================================================  ======  ========  =======
ref    route 10                                                     -3.5    -0.044    +10.2
e      before the repair, 15 ps window: 156 buffers                 -4.4    -0.043    +10.2
f      after the repair, 5 ps window: 163 buffers                   -1.2    -0.003    -16.3
g      as f, 12 ps window and a second hold repair: 227 buffers     -6.3    -0.038    +10.2
h      as g, hold buffers on the moved registers' scan inputs only  -3.4    -0.005    -7.8
i      as h, 30 ps allowed at FF, registers short of hold moved     -4.3    -0.019    -38.1
       back (6): 208 buffers
=====  ===========================================================  ======  ========  =======

* e: the hold repair after the move put three hold buffers on the worst
  moved input, which took back the gain.
* f: each moved register's scan input, held only by its neighbour in the
  chain, missed hold (-12.5 ps at ``macro_wdata_q[3355]``).
* g: the second hold repair also buffered a memory's address input, and a
  loader path into it missed by 6.3 ps.
* h and i: functional and scan inputs of moved registers still missed hold
  after routing; the buffer's delay at FF, with the reconvergence credit
  that its register loses, was larger than the step allowed for.

The loader's select needs the register stage in the RTL that sign-off 04
asked for; the ECO stays as in route 10.

Figures
-------

Layout timer on extracted wires, after the ECO (SS setup, FF hold):

================================  ===========  ===========  ==========================
figure                            route 10     route 12     note
================================  ===========  ===========  ==========================
setup WNS (SS)                    -3.5         -5.8         no cell or signal wire
                                                            changed
setup TNS (ns)                    -0.044       -0.233
hold WNS (FF)                     +10.2        +10.2
pins over slew or load limits     0            0
M8 and M9 straps                  1.6 um /     2.0 um /
                                  21.6 um      7.2 um
static drop, IR trials            5.01, 4.57   1.87, 1.51   VDD and VSS, % (trial A
                                                            and E)
================================  ===========  ===========  ==========================

Since only the supply wiring changed, the 2.3 ps lost in setup can only come
from the extraction: by reasoning, not measured apart, it is the signal
wires' capacitance to the denser M8 straps above M7.
