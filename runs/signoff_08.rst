Sign-off 08: route 14, judged in groups side by side
====================================================

Layout: route 14 (``runs/route_13.rst``; flow of commit ``70e3529``, RTL
frozen at ``0dcd585``): the routing of route 12 with an ECO stage that lays
the M8 and M9 straps before its timing repair, takes over-padded hold
buffers off ends short of setup, and ends with a routed repair. It was
built from a clean build folder on this machine with ``make gds
THREADS=8``, and the landing check's clean clone built the same final
database (equal COMPONENTS sections).

As in sign-off 07, a whole run does not end inside a session, so the checks
ran in groups, each its own ``signoff run signoff/ldpc_tile.toml --record``
with its own ``--out``, side by side. No group ran every check, so no run
here is a sign-off, and the verdict of each is PARTIAL at best.

Runs
----

===  ===============================================  ======  =========================================
run  ``--only``                                       ``-j``   outcome
===  ===============================================  ======  =========================================
1    slack, electrical, corners, parasitics, clocks,  2       slack, electrical, corners and
     sdc, constrained, exceptions                             parasitics pass; stopped in the clocks
                                                              check's first audit session (below)
2    drc, lvs, grid, placement, macros, crossings     2       all six pass
3    power, ir                                        1       power and IR pass
===  ===============================================  ======  =========================================

Runs 1 and 2 started from commit ``70e3529`` and run 3 from ``8984c7e``,
whose bench gives the workload's activity for power (its flow and RTL are
those of ``70e3529``). Two earlier starts of run 3 were stopped for
memory, the first by hand and the second (from ``463990b``) by a guard
script at 2 GB free, while the landing check built its own layout beside
these runs.

Route 13 (the same ECO without the hold-buffer step) had been judged in the
same groups until its first timing session read -0.1 ps at func SS; those
runs were stopped then. On route 13, placement, grid, crossings, LVS and
macros had passed.

Results
-------

Times are from each run's start; notes are shortened.

.. code-block:: text

   run 1  PASS  electrical   13 of 13 items passed, 8001 s
                  note: neither Liberty nor the SDC limits fanout
          PASS  parasitics   3 of 3 items passed, 8037 s
          FAIL  slack        42 of 43 items passed, 8052 s
                  fail pending/*: nothing fails under the pending row
                  ldpc_tile:slack:*: remove the row
                  note: paths that touch fakeram7_64x256, fakeram_256x64 are
                  estimates: the timing views are typical only
          PASS  corners      11 of 11 items passed, 8054 s
   run 2  PASS  grid         7 of 7 items passed, 830 s
          PASS  lvs          7 of 7 items passed, 1054 s
          PASS  placement    4 of 4 items passed, 1140 s
          PASS  crossings    8 of 8 items passed, 1456 s
          PASS  macros       11 of 11 items passed, 1572 s
          PASS  drc          3 of 3 items passed, 9813 s
                  note: black boxes with no layout, taken as their LEF pins
                  note: the deck ran on 256 of the die's 1276 windows
                  note: 342506 markers lie in 15 rules that stock blocks break
                  too, and are not judged
          N/A   record       3 figures were written to runs/signoff.csv
   run 3  PASS  power        4 of 4 items passed, 4418 s
                  note: activity comes from a run without cell delays, so
                  glitch power is left out
                  note: the memories' power is only what Liberty and
                  power.macro_mw state, so power and IR drop are estimates
          FAIL  ir           2 of 3 items passed, 5466 s
                  fail pending/*: nothing fails under the pending row
                  ldpc_tile:ir:*: remove the row
          N/A   record       1 figures were written to runs/signoff.csv
          figures: power_mw=375.99

Worst slack of each timing session of run 1, in ps (setup at the session's
corner, and hold):

=====  =========  ========  ========
mode   corner     setup     hold
=====  =========  ========  ========
func   SS         +1.3      +23.7
func   TT         +86.9     +15.8
func   FF         +113.8    +10.2
shift  SS         +6,491    +23.7
shift  TT         +6,813    +15.8
shift  FF         +6,991    +10.2
=====  =========  ========  ========

Every setup and hold item of slack passes. The one failing item is the
pending row that run 1 read at its start, from a checkout that still listed
setup as open; the row has since left ``signoff/pending``. The worst setup
path is still the loader's ``write_word`` into the edge memory's input
stage (``u_edge_mem.macro_wdata_q[2748]``, through two hold buffers), now
at +1.3 ps against -5.66 ps in sign-off 07. Hold is +10.2 ps at FF in
both modes, as before, so the B0 hold target of 10 ps is met with 0.2 ps.
Shortened from ``timing/func/SS/setup.rpt`` of run 1 (times in ns):

.. code-block:: text

   Startpoint: u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_
   Endpoint: u_edge_mem.macro_wdata_q[2748]$_DFF_P_
      0.6680 ^ u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      0.7848 ^ remap233211/Y (AND2x4_ASAP7_75t_SL)
      0.8785 v remap143457/Y (AO32x2_ASAP7_75t_SL)
      ...
      1.1609 ^ hold264085/Y (BUFx2_ASAP7_75t_R)
      1.1934 ^ hold264086/Y (BUFx4_ASAP7_75t_R)
      1.1935 ^ u_edge_mem.macro_wdata_q[2748]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.1948   data required time
      0.0013   slack (MET)

Its two hold buffers stayed: the ECO's rule (an end within 10 ps of
setup in the layout timer, with 15 ps of hold left without the buffer) did
not pick them; which of the two conditions failed was not logged.

The landing check's own slack run (``signoff/ldpc_tile_ci.toml``: each
mode at SS and FF) on its clean clone: PASS, 28 of 28 items, setup +1.289 ps and hold +10.212 ps, in 5,660 s.

Static IR drop, with the bumps of ``signoff/ldpc_tile.power.toml`` as the
feed points (540 a rail) and 376 mW from the workload's activity: 1.79% on
VDD (12.6 mV) and 1.46% on VSS (10.2 mV) against 3%, where the sign-off's
script run by hand on route 12 read 1.78% and 1.46%. As with slack, the
only failing item is the pending row that the run read at its start; it has
left ``signoff/pending``.

Own checks on route 14
----------------------

``make final_checks`` and ``make equivalence`` on the final netlist: the
scan shift through all 16 chains passes (3,127 cycles, 2,953,344 checks,
0 errors), SLVT holds 19.1% of 254,868 cells (limit 25%), hold buffers
take 3.84% of the cell area (limit 7%), and the final netlist is
equivalent to the RTL.

Not judged on this layout, and why
----------------------------------

* clocks: run 1 had timed its six sessions and was in the clocks check's
  first audit session, with the second still to come (about an hour each),
  when it was stopped about 2 h 40 min into the run, so that the routing
  check below could have its memory; neither audit could have ended before
  the landing limit. Clock transition and port skew have still not been
  judged on a routed layout. sdc, constrained and exceptions of the same run
  were not reached either; the landing check's early runs passed them on the
  placed and final netlists of route 14.
* routing: a run of its own (``--only routing -j 1``) started after run 1
  was stopped and had checked three strips of the die at the landing limit.
  Their router markers match those of the same strips on route 12 (157
  against 160, 52 and 47 against 52 and 47), whose routing passed on route
  10 in sign-off 05; the landing check's own routing run on its clean clone
  was ended by the kernel for memory while these groups ran beside it.
* gatesim, equiv, rtl, structure, size, goals, levels and faults: not run
  on route 14. The final netlist is equivalent to the RTL by the project's
  own equivalence run; gate simulation of a netlist and RTL were last judged
  on route 10 in sign-off 06.
* record: ``runs/signoff.csv`` took the figures of runs 2 and 3 (areas,
  power). Run 1 was stopped before it wrote its own, so the file's setup
  figure is still sign-off 07's (-0.00566 ns); the slack of route 14 is the
  table above.

Memory
------

Three groups, the landing check's rehearsal and a testbench run shared the
machine's 47 GB. A guard script stopped the first start of run 3 when 2 GB
were left, and the kernel's out-of-memory killer ended the landing check's
routing run (13.3 GB) about 40 min into the rehearsal.
