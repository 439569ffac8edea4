Sign-off 03: the whole run on the routed tile
============================================

Run: ``signoff run signoff/ldpc_tile.toml -j 5 --out build/signoff/full`` (the
whole run, sign-off 1.6d) on the layout of route 09: the flow of commit
``551b942`` built with ``make gds THREADS=8``, RTL frozen at ``0dcd585``.
The landing check ran from a clean clone beside it for part of the time.
The run was stopped after 5 h 40 min, before its last checks ended.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 153 s
   PASS  size         2 of 2 items passed, 157 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        12 of 12 items passed, 280 s
   PASS  structure    7 of 7 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 1158 s
   PASS  grid         7 of 7 items passed, 1322 s
   PASS  rtl          6 of 6 items passed, 2887 s
   PASS  gatesim      16 of 16 items passed, 4330 s
   PASS  mutants      2 of 2 items passed, 5719 s
   PASS  placement    4 of 4 items passed, 5822 s
   OPEN  drc          3 of 5 items passed, 8491 s
   PASS  lvs          7 of 7 items passed, 10663 s
   OPEN  electrical   12 of 13 items passed, 13021 s
   FAIL  parasitics   3 of 4 items passed, 13056 s
   OPEN  slack        41 of 42 items passed, 13070 s
   FAIL  corners      11 of 12 items passed, 13074 s
   PASS  crossings    8 of 8 items passed, 13296 s
   PASS  power        4 of 4 items passed, 18197 s
   PASS  macros       11 of 11 items passed, 18200 s

Not judged when the run was stopped: clocks, ir, routing, sdc,
constrained, exceptions, levels, goals, faults and record. The rows of
clocks, ir, goals and record stay in ``signoff/pending``; the others have no
row, since nothing has been seen to fail there. The landing check's early
run judged sdc, constrained and exceptions on the placed tile (PASS).
A separate ``signoff run --only routing`` on the same layout, limited to
25 minutes, ended at that limit without a verdict.
The pending list was edited
during the run, so the verdict lines above still quote the reasons of the
rows as they stood at its start, and ask for the rows of ``parasitics`` and
``corners`` to go; they are gone now.

Timing by mode and corner
-------------------------

Sign-off extraction, ps; from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run.

=============  ===========  ===========
mode, corner   setup WNS    hold WNS
=============  ===========  ===========
func, SS       -10.6        +21.9
func, TT       +83.5        +15.0
func, FF       +106.9       +9.9
shift, SS      +6,554.8     +21.9
shift, TT      +6,852.6     +15.0
shift, FF      +7,016.5     +9.9
=============  ===========  ===========

At func SS, 70 of 99,686 endpoints miss, by 0.138 ns in all. The five
worst:

.. code-block:: text

   -10.6  in_valid (input port)                     -> u_in_packer.beat_valid$_SDFF_PP0_/D
    -8.2  scan_in[0] (input port)                   -> u_in_packer.since_accept[6]$_SDFFE_PP0P_
    -6.7  u_in_packer.u_loader.write_word[0]        -> u_edge_mem.macro_wdata_q[2322]
    -4.6  u_in_packer.u_loader.write_word[0]        -> u_edge_mem.macro_wdata_q[2511]
    -4.5  u_in_packer.u_loader.write_word[0]        -> u_edge_mem.macro_wdata_q[2155]

The worst path is an input port: ``in_valid`` arrives 270 ps after the
clock's mean arrival, then passes one hold buffer, four inverters of a
repair, an AND2 and three more hold buffers (157 ps in the four hold
buffers) to ``beat_valid``, whose clock arrives 70 ps before the mean. The layout
timer after the ECO had the internal paths only (-3.5 ps, ``route_09.rst``).
The second path times ``scan_in[0]`` into the scan input of the first
register of chain 0 in the functional mode, where ``scan_en`` is held low and
that input is never captured; the functional constraints should declare
those ports false there, with that reason. Hold at FF is +9.9 ps, against the
5 ps of revision A0 and the 10 ps of revision B0. The worst hold paths are
short paths inside the CNU adders (``u_pipe_a.g_cnu[3].u_cnu.sum[82]`` to
``sum[86]``).

DRC
---

The deck ran on 256 of the die's 1,276 windows (the run draws them) and
found 36 markers in two rules that stock blocks do not break; 260,034 markers
in 15 rules that stock blocks break too are not judged.

* M4.S.2 (40 nm minimum spacing), 32 markers at the east edge of
  ``u_edge_mem.g_state_a`` memories (x 257.944 to 257.968 um) and the west
  edge of another (x 270.132 to 270.156 um), 1.152 um apart in y. Each lies
  between a 24 x 24 nm signal pin of ``fakeram_256x64`` at x 0 to 0.024 um of
  the memory and the memory's own M4 supply stripe, which starts at x 0.048 um
  in the kit's abstract.
* M4.W.5 (44 nm minimum width), 4 markers on the pins ``rd_out[62]`` and
  ``rd_out[63]`` of a state memory: 24 nm wide and unconnected, so no wire
  widens them.

The kit has no GDS for the memories, so the GDS merge keeps their abstract
(outline, pins, supply stripes). Every marker lies inside a memory's outline,
between shapes of that abstract.

Electrical
----------

``port_buffers`` fails: six input ports (``in_data[27]``, ``in_data[36]``,
``in_data[37]``, ``in_data[39]``, ``in_data[8]`` and one more) drive an AND2 of
the input packer directly. The flow inserts no port buffers of its own; the
other ports reach a buffer that a timing or hold repair placed. Buffering
every port at placement is the fix. The worst data slew is 108.7 ps at
``rebuffer70650/A`` (limit 120 ps).

Clock transition and IR drop were not judged; the layout timer has two clock pins at 91.2 and 91.1 ps at SS (``route_09.rst``).

Function and structure
----------------------

Lock, design, size, bench, structure, coverage, equivalence, RTL, gate
simulation, mutants, placement, grid, LVS and crossings pass. The bench
runs took 65 s together beside the layout flow (the requirements allow
under 40 s; listed as ``bench_seconds`` in ``signoff/pending``). LVS traced
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck,
and did not look inside the memories. The mutant survivors are the four of
``signoff_02.rst``.
